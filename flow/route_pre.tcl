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

global_connect
detailed_placement
check_placement -verbose
puts "Antenna cells: $::macro_antenna_count at macro pins and behind macro outputs"
