# ==============================================================================
# tsd_func.sdc : functional mode constraints
# ==============================================================================

set core_period 8.333
set bus_period  7.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name vbus_clk -period $bus_period  [get_ports vbus_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks vbus_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk vbus_clk}]

# The bus clock comes from the video decoder and has no phase relation to the
# core clock. The two domains share no signal, so no path joins them here.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Functional mode: the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets SCAN_EN_FREE and leaves the enable free, so that it
# times and repairs the shift paths and buffers the enable.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode: scan flip-flops load their D input.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Boundary environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The cell library's own fanout limit, which the timer applies whatever the
# constraints say (specification section 12.5).
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# streams
set stream_inputs [get_ports {ts_data[*] ts_valid[*] ts_start[*] ts_error[*]}]
set_input_delay {*}$core_outside -max 3.3 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# AXI4 write master
set axi_inputs  [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
                            axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay  {*}$core_outside -max 4.2 $axi_inputs
set_input_delay  {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 4.4 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# memory BIST
set core_half [expr {0.5 * $core_period}]
set_input_delay  {*}$core_outside -max $core_half [get_ports bist_start]
set_input_delay  {*}$core_outside -min 0.0        [get_ports bist_start]
set_output_delay {*}$core_outside -max $core_half [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0        [get_ports {bist_done bist_fail}]

# scan chains 0 to 14
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $core_half $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0        $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0        $core_scan_outputs

# ------------------------------------------------------------------------------
# vbus_clk interfaces
# ------------------------------------------------------------------------------

set bus_outside [at_mean_arrival vbus_clk]

# pass-through bus
set_input_delay  {*}$bus_outside -max 3.4 [get_ports {vbus_in[*]}]
set_input_delay  {*}$bus_outside -min 0.0 [get_ports {vbus_in[*]}]
set_output_delay {*}$bus_outside -max 3.4 [get_ports {vbus_out[*]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {vbus_out[*]}]

# scan chain 15
set bus_half [expr {0.5 * $bus_period}]
set_input_delay  {*}$bus_outside -max $bus_half [get_ports {scan_in[15]}]
set_input_delay  {*}$bus_outside -min 0.0       [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max $bus_half [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0.0       [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Scan enable in the layout flow
# ------------------------------------------------------------------------------

# The enable reaches flip-flops of both clocks, so it gets a budget on each.
if {[info exists ::env(SCAN_EN_FREE)]} {
    set_input_delay {*}$core_outside -max $core_half [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0        [get_ports scan_en]
    set_input_delay {*}$bus_outside  -max $bus_half  [get_ports scan_en] -add_delay
    set_input_delay {*}$bus_outside  -min 0.0        [get_ports scan_en] -add_delay

    # The free enable is the only path from one clock's budget to the other
    # clock's flip-flops. The clocks have no phase relation, so those pairs
    # are not timed.
    set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks vbus_clk]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously at the first two stages of its
# synchronizer. Its wire to them is held to half a period of the clock that
# releases it, and the hold check is dropped because the release is resampled.
set_max_delay $core_half -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_max_delay $bus_half  -ignore_clock_latency -from [get_ports vbus_rst_n]

# No hold check on asynchronous resets, see above.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n vbus_rst_n}]
