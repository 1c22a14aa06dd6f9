# ==============================================================================
# clock_root.tcl : core clock root at the channel's centre
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Channel centre
# ------------------------------------------------------------------------------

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
if {[lindex $channel 1] == 0} { utl::error FLW 50 "No macro-free channel found." }
set root_x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# ------------------------------------------------------------------------------
# Root buffer
# ------------------------------------------------------------------------------

# One strong buffer at the centre drives every core_clk sink, and the tree is
# built below it, so both bands are reached from the same point. It is kept
# out of the tree builder's and the repairs' hands.
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net core_clk -location [list $root_x $root_y] \
              -buffer_name core_clock_root -net_name core_clock_root]
set_dont_touch $root
detailed_placement
$root setPlacementStatus FIRM

puts [format "Clock root: [$root getName] at %.1f, %.1f um" \
          {*}[lmap value [$root getLocation] { expr {$value / double($dbu)} }]]
