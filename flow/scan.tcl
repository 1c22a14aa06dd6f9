# ==============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
# ==============================================================================
#
# Sourced after the floorplan, where it swaps every flip-flop for its scan
# twin, and again after the first global placement, where it stitches the
# chains by location.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 20 "No port $name." }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a tie cell or buffer chain that is left driving nothing.
proc drop_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    if {![regexp {^sg13g2_(tiehi|tielo|buf_[0-9]+)$} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { drop_if_unloaded $input }
}

set scan_enable [scan_net $block scan_en]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Spare flip-flops stay plain and out of the chains, so that a metal-only
# change can use one without breaking a chain.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q_only drive]} continue
    if {[string match spare_* [$inst getName]]} continue
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Scan flip-flops that synthesis chose itself (those with a set) join the
# chains too; their enable and scan input are freed from the tie cells.
set tied {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        lappend tied $inst
    } elseif {[$net getFirstOutput] ne "NULL" && [regexp {^sg13g2_tie} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        lappend tied $inst
    }
}
foreach inst $tied {
    set enable [$inst findITerm SCE]
    set old [$enable getNet]
    $enable disconnect
    drop_if_unloaded $old
    $enable connect $scan_enable
}
if {$swapped} {
    puts "Scan: $swapped flip-flops swapped for scan flip-flops"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
if {!$placed} return

# Clock port behind each clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next ""
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL"} { set next $pin; break }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    return ""
}

# The first stage of a synchronizer (meta in both wrappers), whose output
# feeds only the data input of the second, stays just ahead of it, so the
# chain neither splits the synchronizer nor ends on its first stage. Other
# register pairs, such as the two bus stages at opposite ends of the channel,
# are stitched by location alone.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set follower {}
set led {}
foreach inst $flops {
    if {![regexp {[./]meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} continue
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [llength [$q getBTerms]]} continue
    set loads [lmap iterm [$q getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![regexp {^sg13g2_sdf} [[[$load getInst] getMaster] getName]]} continue
    set next [$load getInst]
    if {[dict exists $led $next] || [dict exists $follower $next]} continue
    dict set follower $inst $next
    dict set led $next $inst
}

# Units by clock: a lone flip-flop, or a first stage with its follower.
set units {core_clk {} vbus_clk {}}
foreach inst $flops {
    if {[dict exists $led $inst]} continue
    set unit [list $inst]
    set tail $inst
    while {[dict exists $follower $tail]} {
        set tail [dict get $follower $tail]
        lappend unit $tail
    }
    set roots [lsort -unique [lmap member $unit { clock_root [$member findITerm CLK] }]]
    if {[llength $roots] != 1 || ![dict exists $units $roots]} {
        utl::error FLW 21 "[$inst getName] is clocked by '$roots', not by one clock port."
    }
    lassign [$inst getLocation] x y
    dict lappend units $roots [list $x $y $unit]
}

set grouped [llength [concat {*}[lmap entry [concat {*}[dict values $units]] { lindex $entry 2 }]]]
if {$grouped != [llength $flops]} {
    utl::error FLW 23 "Only $grouped of [llength $flops] scan flip-flops fall into chain units."
}

# Serpentine order over bands of the core, then equal cuts: chains 0 to 14 on
# core_clk and the last chain on vbus_clk.
set core [$block getCoreArea]
set band_height [expr {[$core dy] / 24}]
proc serpentine {entries core band_height} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y unit
        set band [expr {($y - [$core yMin]) / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chain_count $::env(SCAN_CHAINS)
set bus_chain   $::env(SCAN_VBUS_CHAIN)
set core_units  [serpentine [dict get $units core_clk] $core $band_height]
set bus_units   [serpentine [dict get $units vbus_clk] $core $band_height]
if {![llength $bus_units] || [llength $core_units] < $chain_count - 1} {
    utl::error FLW 22 "Too few flip-flops for $chain_count chains."
}

# Cuts go by flip-flop count, so the chains shift in about equal time.
set chains {}
set core_chains [expr {$chain_count - 1}]
set total [llength [concat {*}$core_units]]
set chain 0
set count 0
foreach unit $core_units {
    if {$count >= ($chain + 1) * $total / double($core_chains) && $chain < $core_chains - 1} {
        incr chain
    }
    dict lappend chains $chain {*}$unit
    incr count [llength $unit]
}
dict set chains $bus_chain [concat {*}$bus_units]

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

dict for {chain members} $chains {
    set previous [scan_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        set old [$scan_input getNet]
        if {$old ne "NULL"} { $scan_input disconnect; drop_if_unloaded $old }
        $scan_input connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
            $q connect $previous
        }
    }

    # scan_out is tied low until now.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_if_unloaded $old
    }
    $port connect $previous
    puts "Scan: chain $chain holds [llength $members] flip-flops"
}
