# ==============================================================================
# bus_span.tcl : the stretch of the channel that the bus crosses on TopMetal1
# ==============================================================================
#
# The span runs between the two bus stages, BUS_SPAN_END short of the core's
# north and south edges, and BUS_SPAN_HALF_WIDTH to each side of the
# channel's middle; with wide set, over the channel's whole width. No cell
# stands in it (pins.tcl), and Metal2 and Metal4 are closed over it
# (route_pre.tcl), so the bus, like every wire that crosses it from north to
# south, runs on TopMetal1. Boxes are in database units.

proc bus_span {{wide 0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set reach [$core xMin]
    set channel {0 0}
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column start end
        if {$reach > [$core xMin] && $start - $reach > [lindex $channel 1] - [lindex $channel 0]} {
            set channel [list $reach $start]
        }
        set reach [expr {max($reach, $end)}]
    }
    set end    [expr {round($::env(BUS_SPAN_END) * $dbu)}]
    set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set half   [expr {round($::env(BUS_SPAN_HALF_WIDTH) * $dbu)}]
    if {$wide} {
        return [list [lindex $channel 0] [expr {[$core yMin] + $end}] [lindex $channel 1] [expr {[$core yMax] - $end}]]
    }
    return [list [expr {$middle - $half}] [expr {[$core yMin] + $end}] [expr {$middle + $half}] [expr {[$core yMax] - $end}]]
}

# The span in two parts, south and north of a gap at the core's middle
# height that holds the core clock root at the channel's centre.
proc bus_span_parts {{wide 0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    lassign [bus_span $wide] x0 y0 x1 y1
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set gap    [expr {round($::env(BUS_SPAN_ROOT_GAP) / 2.0 * $dbu)}]
    return [list [list $x0 $y0 $x1 [expr {$middle - $gap}]] [list $x0 [expr {$middle + $gap}] $x1 $y1]]
}
