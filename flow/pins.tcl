# ==============================================================================
# pins.tcl : block pins by interface, around the placed macros
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Channel and bands
# ------------------------------------------------------------------------------

# Both are found from the placed macros: the channel is the free stretch of x
# inside the core that no macro covers, the bands the free stretches of y.
proc free_stretches {intervals low high least} {
    set free {}
    set reach $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$start - $reach >= $least} { lappend free [list $reach $start] }
        set reach [expr {max($reach, $end)}]
    }
    if {$high - $reach >= $least} { lappend free [list $reach $high] }
    return $free
}

set core    [$block getCoreArea]
set columns {}
set layers  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend layers  [list [$box yMin] [$box yMax]]
}
set least   [expr {4 * round($::env(MACRO_HALO) * $dbu)}]
set channel [lindex [free_stretches $columns [$core xMin] [$core xMax] $least] 0]
set bands   [free_stretches $layers [$core yMin] [$core yMax] $least]
if {[llength $channel] != 2 || [lindex $channel 0] == [$core xMin] || [llength $bands] != 2} {
    utl::error FLW 10 "Expected one channel between the macros and two bands; found $channel and $bands."
}
lassign [lmap value $channel { expr {$value / double($dbu)} }] channel_west channel_east
lassign [lmap value [lindex $bands 1] { expr {$value / double($dbu)} }] band_a_south band_a_north
set channel_middle [expr {($channel_west + $channel_east) / 2}]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

set clock_reset_ports {core_clk core_rst_n vbus_clk vbus_rst_n}
set stream_ports      [get_ports {ts_data[*] ts_valid[*] ts_start[*] ts_error[*]}]
set axi_ports         [get_ports {axi_*}]
set bus_in_ports      [get_ports {vbus_in[*]}]
set bus_out_ports     [get_ports {vbus_out[*]}]
set test_ports        [get_ports {bist_start bist_done bist_fail scan_en test_mode scan_in[*] scan_out[*]}]

# Clocks and resets enter at the middle of the channel's north end, where the
# clock tree's root is.
set_io_pin_constraint -pin_names $clock_reset_ports \
    -region [format "top:%.2f-%.2f" [expr {$channel_middle - 10}] [expr {$channel_middle + 10}]]
set_io_pin_constraint -pin_names $bus_in_ports  -region [format "top:%.2f-%.2f" $channel_west $channel_east]
set_io_pin_constraint -pin_names $bus_out_ports -region [format "bottom:%.2f-%.2f" $channel_west $channel_east]
set_io_pin_constraint -pin_names $test_ports    -region [format "bottom:%.2f-%.2f" $channel_west $channel_east]
set_io_pin_constraint -pin_names $stream_ports  -region [format "left:%.2f-%.2f" $band_a_south $band_a_north]
set_io_pin_constraint -pin_names $axi_ports     -region [format "right:%.2f-%.2f" $band_a_south $band_a_north]

place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4}

# Later steps keep the pins where they are.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

puts [format "Pins: channel %.2f to %.2f um, band A %.2f to %.2f um" \
          $channel_west $channel_east $band_a_south $band_a_north]
