# ==============================================================================
# utilization.tcl : standard-cell and macro area over the core
# ==============================================================================
#
# Environment: LAYOUT_DEF, TECH_LEF, CELL_LEFS, UTILIZATION_LIMIT (percent).

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]

# Fill and decap cells are physical only and count as fill.
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

if {$core_area <= 0 || $cells == 0} {
    puts "FAIL: no core area or no standard cells in $::env(LAYOUT_DEF)"
    puts "utilization: FAIL"
    exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f x %.0f um, %.0f um2" [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] $core_area]
puts [format "standard cells %d, %.0f um2; macros %.0f um2; fill and decap cells left out: %d" \
    $cells $cell_area $macro_area $fill]
puts [format "FIGURE utilization_pct=%.2f" $utilization]

if {$utilization > $::env(UTILIZATION_LIMIT)} {
    puts [format "utilization: FAIL, %.2f%% is over %s%%" $utilization $::env(UTILIZATION_LIMIT)]
    exit 1
}
puts [format "utilization: PASS, %.2f%% is within %s%%" $utilization $::env(UTILIZATION_LIMIT)]
exit 0
