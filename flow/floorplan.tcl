# ==============================================================================
# floorplan.tcl : block outline from the synthesized netlist
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flip-flops are counted at the area of the scan flip-flops that replace them
# after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set scan_master [$db findMaster [regsub {^sg13g2_(dfrbp)} [$master getName] {sg13g2_s\1}]]
    if {$scan_master ne "NULL" && $scan_master ne $master} {
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Clock trees, port buffers, the scan enable tree and timing repair are still
# to come and grow the cell area by FLOORPLAN_CELL_GROWTH.
set growth      $::env(FLOORPLAN_CELL_GROWTH)
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set final_area  [expr {$cell_area * $growth + $macro_area}]
set core_area   [expr {$final_area / $utilization}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]
set margin      $::env(FLOORPLAN_CORE_MARGIN)

set core_width  [expr {sqrt($core_area * $aspect)}]
set rows        [expr {round($core_width / $aspect / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {round($core_area / $core_height / $site_width)}]
set core_width  [expr {$sites * $site_width}]

# The core sits on the site grid, counted from the die's corner.
set margin_x    [expr {ceil($margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height) * $row_height}]
set die_width   [expr {$core_width  + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set die_area  [format "0 0 %.3f %.3f" $die_width $die_height]
set core_box  [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2 (x%.2f), macros %.0f um2, target %.0f%%" \
          $cell_area $growth $macro_area [expr {100 * $utilization}]]
puts [format "Floorplan: core %.2f x %.2f um, %d rows of %d sites, die %.2f x %.2f um" \
          $core_width $core_height $rows $sites $die_width $die_height]

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------

# From the RTL freeze on, the outline is held at the one that the frozen RTL
# gave (FLOORPLAN_DIE_AREA and FLOORPLAN_CORE_AREA); the outline computed
# above is only reported beside it.
if {[info exists ::env(FLOORPLAN_DIE_AREA)] && [info exists ::env(FLOORPLAN_CORE_AREA)]} {
    lassign $::env(FLOORPLAN_CORE_AREA) x0 y0 x1 y1
    set frozen_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "Floorplan: frozen outline, die %s, core %s (%.1f%% of the computed core area)" \
              $::env(FLOORPLAN_DIE_AREA) $::env(FLOORPLAN_CORE_AREA) \
              [expr {100.0 * $frozen_area / ($core_width * $core_height)}]]
    set ::env(DIE_AREA)  $::env(FLOORPLAN_DIE_AREA)
    set ::env(CORE_AREA) $::env(FLOORPLAN_CORE_AREA)
} else {
    set ::env(DIE_AREA)  $die_area
    set ::env(CORE_AREA) $core_box
}
