# ==============================================================================
# gate_positions.tcl : clock gates moved to their registers
# ==============================================================================
#
# Sourced after global placement. The placer draws a gate towards its
# enable logic as much as towards its registers, while the gated clock net
# toggles far more than the enable and carries the gate's share of the tree.
# Each gate therefore goes to the median of its registers, and detailed
# placement legalizes it.

set block [ord::get_db_block]
set moved 0
set distance 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }

    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        continue
    }

    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
    incr moved
}

utl::info FLW 60 "Moved $moved clock gates to their registers, [format %.0f [expr {$distance / [$block getDbUnitsPerMicron]}]] um in all."
