# ==============================================================================
# vbus_stages.tcl : bus register stages at the channel's ends
# ==============================================================================
#
# Sourced after global placement, ahead of scan stitching.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ------------------------------------------------------------------------------
# Channel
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
if {[lindex $channel 1] == 0} { utl::error FLW 40 "No macro-free channel found." }
set channel_middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]

# ------------------------------------------------------------------------------
# Stage flip-flops and port buffers
# ------------------------------------------------------------------------------

proc port_of {net} {
    foreach bterm [$net getBTerms] { return $bterm }
    return ""
}

# Buffer between a port and a stage, or "" where the port drives the stage.
proc port_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "" }
    if {[port_of [[$inst findITerm A] getNet]] ne ""} { return $inst }
    return ""
}

proc port_load_buffer {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [port_of $out] ne ""} { return $inst }
    }
    return ""
}

proc pin_x {bterm} {
    set box [lindex [$bterm getBPins] 0]
    set box [lindex [$box getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set north {}
set south {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_vbus_pipe[./]stage_north\\?\[([0-9]+)\\?\]} $name -> bit]} { dict set north $bit $inst }
    if {[regexp {^u_vbus_pipe[./]bus_out\\?\[([0-9]+)\\?\]} $name -> bit]} { dict set south $bit $inst }
}
if {[dict size $north] != 144 || [dict size $south] != 144} {
    utl::error FLW 41 "Expected 144 flip-flops in each bus stage, found [dict size $north] and [dict size $south]."
}

# Bits in the order of their input pins along the north edge
set order {}
dict for {bit inst} $north {
    set net [[$inst findITerm D] getNet]
    set buffer [port_buffer $net]
    if {$buffer ne ""} { set net [[$buffer findITerm A] getNet] }
    set bterm [port_of $net]
    if {$bterm eq ""} { utl::error FLW 42 "Bus stage [$inst getName] is not fed from a port." }
    lappend order [list $bit [pin_x $bterm]]
}
set order [lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each stage fills a block of 12 columns by 12 rows at its end of the channel,
# on every other site row, and bit k of one stage lies straight above bit k
# of the other, so the 144 wires between the stages run straight along the
# channel. Rows in between are left to repeaters and clock buffers.
set flop_width [[[dict get $north 0] getMaster] getWidth]
set bits_per_column 12
set column_pitch [expr {2 * $flop_width}]
set row_pitch    [expr {2 * $row_height}]
set block_width  [expr {[llength $order] / $bits_per_column * $column_pitch}]
set block_west   [expr {$channel_middle - $block_width / 2}]

set index 0
foreach bit $order {
    set column [expr {$index / $bits_per_column}]
    set row    [expr {$index % $bits_per_column}]
    set x      [expr {$block_west + $column * $column_pitch}]
    set north_y [expr {[$core yMax] - ($row + 1) * $row_pitch}]
    set south_y [expr {[$core yMin] + $row_height + $row * $row_pitch}]
    foreach {inst y} [list [dict get $north $bit] $north_y [dict get $south $bit] $south_y] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr index
}

# Port buffers go to their pins.
foreach bit $order {
    set buffer [port_buffer [[[dict get $north $bit] findITerm D] getNet]]
    if {$buffer ne ""} {
        set x [pin_x [port_of [[$buffer findITerm A] getNet]]]
        $buffer setLocation $x [expr {[$core yMax] - $row_height}]
    }
    set buffer [port_load_buffer [[[dict get $south $bit] findITerm Q] getNet]]
    if {$buffer ne ""} {
        set x [pin_x [port_of [[$buffer findITerm X] getNet]]]
        $buffer setLocation $x [$core yMin]
    }
}

puts [format "Bus stages: 144 bits in %d columns, %.1f to %.1f um" \
          [expr {144 / $bits_per_column}] [expr {$block_west / double($dbu)}] \
          [expr {($block_west + $block_width) / double($dbu)}]]
