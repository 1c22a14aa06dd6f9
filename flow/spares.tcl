# ==============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# Group contents, two rows high: the flip-flops below, the gates above. Each
# tie cell drives eight inputs at most, the cells' fanout limit.
set lower {
    dff0   sg13g2_dfrbp_1
    dff1   sg13g2_dfrbp_1
    mux0   sg13g2_mux2_1
    tie0   sg13g2_tielo
    tie1   sg13g2_tielo
}
set upper {
    mux1   sg13g2_mux2_1
    nand0  sg13g2_nand2_1
    nand1  sg13g2_nand2_1
    nor0   sg13g2_nor2_1
    nor1   sg13g2_nor2_1
    and0   sg13g2_and2_1
    or0    sg13g2_or2_1
    xor0   sg13g2_xor2_1
    inv0   sg13g2_inv_1
    inv1   sg13g2_inv_1
    buf0   sg13g2_buf_1
    buf1   sg13g2_buf_1
    delay0 sg13g2_dlygate4sd3_1
    high0  sg13g2_tiehi
    tie2   sg13g2_tielo
    tie3   sg13g2_tielo
}

proc row_width {cells} {
    set width 0
    foreach {role master} $cells {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $lower], [row_width $upper])}]

# ------------------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------------------

# The rows are cut around the macros' keep-outs, so a pair of stacked row
# segments that both span the group is free standard-cell area.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}
set segments [lsort -integer -index 2 $segments]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

set pairs {}
foreach below $segments {
    lassign $below below_min below_max below_y
    foreach above $segments {
        lassign $above above_min above_max above_y
        if {$above_y != $below_y + $row_height} continue
        set start [expr {max($below_min, $above_min)}]
        set end   [expr {min($below_max, $above_max) - $group_width}]
        if {$end >= $start} {
            lappend pairs [list $start $end $below_y $below $above]
        }
    }
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# The lattice is staggered: rows of groups SPARE_PITCH apart, groups
# 2 * SPARE_PITCH apart along a row, every other row shifted by SPARE_PITCH.
# Each point then lies within SPARE_PITCH (Manhattan) of a lattice point. The
# lattice runs one pitch past the core, and its points outside are drawn in
# to the edge, so that the edges are covered too. A point in a keep-out takes
# the nearest free site.
set sites {}
set taken {}
set index 0
for {set y [expr {[$core yMin] + $pitch / 2 - $pitch}]} {$y < [$core yMax] + $pitch / 2} {incr y $pitch} {
    set x [expr {[$core xMin] + $pitch / 2 + ($index % 2 - 1) * $pitch}]
    incr index
    for {} {$x < [$core xMax] + $pitch / 2} {incr x [expr {2 * $pitch}]} {
        set point_x [expr {min(max($x, [$core xMin]), [$core xMax])}]
        set point_y [expr {min(max($y, [$core yMin]), [$core yMax])}]
        set best ""
        set best_distance 0
        foreach pair $pairs {
            lassign $pair start end row_y below
            set site [lindex $below 4]
            set left [expr {min(max($point_x - $group_width / 2, $start), $end)}]
            set left [expr {$start + (($left - $start) / $site) * $site}]
            set distance [expr {abs($left + $group_width / 2 - $point_x) + abs($row_y + $row_height - $point_y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            set clash 0
            foreach box $taken {
                lassign $box taken_left taken_y
                if {abs($taken_left - $left) < $group_width + $pitch / 4 && abs($taken_y - $row_y) < 4 * $row_height} {
                    set clash 1
                    break
                }
            }
            if {$clash} continue
            set best [list $left $row_y [lindex $pair 3] [lindex $pair 4]]
            set best_distance $distance
        }
        if {$best eq ""} {
            utl::error FLW 60 [format "No free site for the spare group at %.1f, %.1f um." \
                                   [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
        }
        lappend sites $best
        lappend taken [lrange $best 0 1]
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Inputs are tied low and outputs left open. The flip-flops take core_clk,
# so that the tree builder balances them with the core registers; they stay
# free of dont_touch, which would stop the tree builder. Everything else is
# kept from the repairs.
set clock_net [[$block findBTerm core_clk] getNet]
set count 0
set area 0
foreach site $sites {
    lassign $site left row_y below above
    set group [format "spare_%03d" $count]
    incr count

    set insts {}
    foreach {cells segment y} [list $lower $below $row_y $upper $above [expr {$row_y + $row_height}]] {
        set x $left
        foreach {role master_name} $cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$role]
            $inst setOrient [lindex $segment 3]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set insts $role $inst
            incr x [$master getWidth]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }

    set ties {}
    foreach role {tie0 tie1 tie2 tie3} {
        set net [odb::dbNet_create $block ${group}_${role}_low]
        [[dict get $insts $role] findITerm L_LO] connect $net
        lappend ties $net
    }
    set loads 0
    dict for {role inst} $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            $iterm connect [lindex $ties [expr {$loads / 8}]]
            incr loads
        }
        if {![string match dff* $role]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
}

# Supply pins, by the grid's connection rules
global_connect

puts [format "Spare groups: %d at a pitch of %.1f um, %d cells, %.0f um2" $count \
          [expr {$pitch / double($dbu)}] [expr {$count * ([llength $lower] + [llength $upper]) / 2}] \
          [expr {$area / double($dbu) / $dbu}]]
