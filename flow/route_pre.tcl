# ==============================================================================
# route_pre.tcl : antenna cells at the macros before global routing
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]

# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long wire into a macro input, or out of a macro output into a gate. Each
# such input and each gate behind a macro output gets a diode beside it.
proc tied {net} {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]}
}

proc add_diode {block master net x y} {
    set inst [odb::dbInst_create $block $master "macro_antenna_[incr ::macro_antenna_count]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set ::macro_antenna_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} continue
        if {[string match -nocase "*CLK*" [[$iterm getMTerm] getName]]} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { add_diode $block $diode $net $x $y }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $block $diode $net $x $y
            }
        }
    }
}

# Each bus wire runs about 1.6 mm on TopMetal1 into one flip-flop input,
# whose gate area alone is too small for that much metal (run r10b): a
# diode beside each south stage's data pin takes the charge. The wire is
# kept from repair, which also bars new connections, so that is lifted for
# the diode alone.
set ::bus_antenna_count 0
foreach inst [$block getInsts] {
    if {![regexp {^u_vbus_pipe[./]bus_out} [$inst getName]]} continue
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        $net setDoNotTouch 0
        add_diode $block $diode $net $x $y
        $net setDoNotTouch 1
        incr ::bus_antenna_count
    }
}
puts "Antenna cells: $::bus_antenna_count at the bus's south stages"

# ------------------------------------------------------------------------------
# Bus span
# ------------------------------------------------------------------------------

# Over the cell-free span between the bus stages Metal2 is closed, and Metal4
# over the whole channel's width, so that no wire can cross the span from
# north to south but on TopMetal1 (run r10f). The gap at the clock root
# stays open.
source [file join [file dirname [info script]] bus_span.tcl]
foreach part [bus_span_parts] {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer Metal2] {*}$part
}
foreach part [bus_span_parts 1] {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer Metal4] {*}$part
}
puts "Bus span: Metal2 closed over [bus_span_parts], Metal4 over [bus_span_parts 1]"

global_connect
detailed_placement
check_placement -verbose
puts "Antenna cells: $::macro_antenna_count at macro pins and behind macro outputs"
