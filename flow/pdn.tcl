# ==============================================================================
# pdn.tcl : power grid with TopMetal2 supply taps
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc on_grid {value} { expr {round($value * 100) / 100.0} }

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------

# The channel is the stretch of x that no macro covers, away from the core's
# edges.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set reach [$core xMin]
set channel {}
foreach column [lsort -integer -index 0 $columns] {
    lassign $column start end
    if {$start > $reach && $reach > [$core xMin] && $start - $reach > [llength $channel] } {
        set channel [list $reach $start]
    }
    set reach [expr {max($reach, $end)}]
}
if {![llength $channel]} { utl::error FLW 30 "No macro-free channel found." }
lassign [lmap value $channel { um $value }] channel_west channel_east

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Three VDD and three VSS bars on TopMetal2 along each of the north and south
# edges, in two lines 6 um apart (TM2.bR asks 5 um beside wide lines). VDD runs
# at the die edge.
set bar_width   10.0
set bar_space   6.0
set bar_length  [expr {[um [$core dx]] / 4}]
set core_west   [um [$core xMin]]
set core_east   [um [$core xMax]]
set bar_spans {}
foreach share {0.1667 0.5 0.8333} {
    set middle [expr {$core_west + $share * ($core_east - $core_west)}]
    set west   [expr {$middle - $bar_length / 2}]
    set east   [expr {$middle + $bar_length / 2}]
    lappend bar_spans [list [expr {max($west, $core_west)}] [expr {min($east, $core_east)}]]
}

set die_south [um [$die yMin]]
set die_north [um [$die yMax]]
set bar_lines [list \
    VDD [expr {$die_north - $bar_width}]                           $die_north \
    VSS [expr {$die_north - 2 * $bar_width - $bar_space}]          [expr {$die_north - $bar_width - $bar_space}] \
    VDD $die_south                                                 [expr {$die_south + $bar_width}] \
    VSS [expr {$die_south + $bar_width + $bar_space}]              [expr {$die_south + 2 * $bar_width + $bar_space}]]

set top2 [$tech findLayer TopMetal2]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    $net setSpecial
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    dict set taps $name [list $net $bterm [odb::dbSWire_create $net ROUTED]]
}
# Bar ends lie on the manufacturing grid, which a quarter of the core width
# misses.
set grid [$tech getManufacturingGrid]
foreach {name south north} $bar_lines {
    lassign [dict get $taps $name] net bterm wire
    foreach span $bar_spans {
        lassign [lmap value [concat $span $south $north] { expr {round($value * $dbu / $grid) * $grid} }] x1 x2 y1 y2
        odb::dbSBox_create $wire $top2 $x1 $y1 $x2 $y2 STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top2 $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal4 in the channel joins the cell rows there to the Metal5 straps.
set halo $::env(MACRO_HALO)
set channel_strap_pitch [on_grid [expr {($channel_east - $channel_west - 2 * $halo) / 2}]]
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch $channel_strap_pitch \
    -offset [on_grid [expr {$channel_west + $halo + $channel_strap_pitch / 4 - $core_west}]] -number_of_straps 2

# Metal5 runs parallel to the Metal1 rails, so a strap over a rail of the
# other net blocks every via stack from that rail up to TopMetal1. The straps
# sit halfway between two rails, at a pitch of ten rows, to keep clear of all.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch [expr {10 * $row_height}] \
    -offset [expr {2.5 * $row_height}] -extend_to_boundary

# TopMetal1 straps from die edge to die edge, where the taps lie
set strap_width 3.0
set strap_pitch 60.48
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 10.0 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Taps and macros
# ------------------------------------------------------------------------------

define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}

# The SRAM supply pins run north to south on Metal4. Some are under 20 um
# long (VDDARRAY! of the 64x64 macro), so each macro gets its own Metal5 straps
# at a 12 um pitch to cross every pin.
#
# The core grid is cut back around each macro by the grid's halo. At the
# placement halo of 20 um it also lost the via stacks of the first rail
# beyond it, whose landings reach into the halo, so that rail was fed from
# its far end alone (900 um over the south-west macros). A grid halo of
# 18 um keeps those vias, and no row lies nearer the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 18 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

puts [format "Grid: channel %.1f to %.1f um" $channel_west $channel_east]
