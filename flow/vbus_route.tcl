# ==============================================================================
# vbus_route.tcl : the bus between its stages on TopMetal1
# ==============================================================================
#
# Sourced before detailed routing. Each wire from a north stage to its south
# stage gets new route guides: a stack from its pins up to TopMetal1 at each
# end, and one TopMetal1 track of its own between the ends, handed out west
# to east in the order of the north stages. The router takes the bus wires
# first. Over the span, no other layer is open to them (bus_span.tcl).
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(TOP1_TRACK_PITCH) * $dbu)}]
set grid  [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set die   [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
# Gcell edges around a coordinate
proc cell_span {edges value} {
    set low [lindex $edges 0]
    foreach edge $edges {
        if {$edge > $value} { return [list $low $edge] }
        set low $edge
    }
    return [list $low [lindex $edges end]]
}
set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} { lappend layers [$tech findLayer $name] }
set top1 [lindex $layers end]
set metal5 [lindex $layers end-1]
# Bus wires in the order of their north stages, west to east, north to south
set wires {}
foreach inst [$block getInsts] {
    if {![regexp {^u_vbus_pipe[./]stage_north} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    lassign [[$inst findITerm Q] getAvgXY] found x y
    lappend wires [list $x [expr {-$y}] $net]
}
set wires [lsort -integer -index 0 [lsort -integer -index 1 $wires]]
set count [llength $wires]
set core   [$block getCoreArea]
set middle [expr {([lindex $wires 0 0] + [lindex $wires end 0]) / 2}]
set first  [expr {$middle - ($count - 1) * $pitch / 2}]
set offset [expr {round($::env(TOP1_TRACK_PITCH) / 2.0 * $dbu)}]
set first  [expr {$offset + round(double($first - $offset) / $pitch) * $pitch}]
set half_y [expr {([$core yMin] + [$core yMax]) / 2}]
set index 0
foreach wire $wires {
    set net [lindex $wire 2]
    set track [expr {$first + $index * $pitch}]
    incr index
    lassign [cell_span $grid_x $track] track_x0 track_x1
    # Ends: the gcells of the pins on each half of the core and of the track
    set ends [dict create north [list $track_x0 $track_x1 {} {}] south [list $track_x0 $track_x1 {} {}]]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set side [expr {$y > $half_y ? "north" : "south"}]
        lassign [dict get $ends $side] x0 x1 y0 y1
        lassign [cell_span $grid_x $x] cx0 cx1
        lassign [cell_span $grid_y $y] cy0 cy1
        set x0 [expr {min($x0, $cx0)}]
        set x1 [expr {max($x1, $cx1)}]
        set y0 [expr {$y0 eq "" ? $cy0 : min($y0, $cy0)}]
        set y1 [expr {$y1 eq "" ? $cy1 : max($y1, $cy1)}]
        dict set ends $side [list $x0 $x1 $y0 $y1]
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach side {north south} {
        lassign [dict get $ends $side] x0 x1 y0 y1
        if {$y0 eq ""} { utl::error FLW 60 "Bus wire [$net getName] has no pin at its $side end." }
        set box [odb::Rect $x0 $y0 $x1 $y1]
        for {set i 0} {$i < [llength $layers]} {incr i} {
            set layer [lindex $layers $i]
            set via [expr {$i < [llength $layers] - 1 ? [lindex $layers [expr {$i + 1}]] : $metal5}]
            odb::dbGuide_create $net $layer $via $box 0
        }
    }
    lassign [dict get $ends south] sx0 sx1 sy0 sy1
    lassign [dict get $ends north] nx0 nx1 ny0 ny1
    odb::dbGuide_create $net $top1 $metal5 [odb::Rect $track_x0 $sy0 $track_x1 $ny1] 0
}
puts [format "Bus route: %d wires on TopMetal1 tracks from %.2f to %.2f um" $count \
          [expr {$first / double($dbu)}] [expr {($first + ($count - 1) * $pitch) / double($dbu)}]]

# The bus wires are routed first, with the flow's other options.
set names {}
foreach wire $wires { lappend names [[lindex $wire 2] getName] }
set ::env(DETAILED_ROUTE_ARGS) [concat -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
                                    -drc_report_iter_step 5 -first_nets [list $names]]
