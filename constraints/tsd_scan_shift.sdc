# ==============================================================================
# tsd_scan_shift.sdc : scan shift mode constraints
# ==============================================================================

set shift_period 40.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name vbus_clk -period $shift_period [get_ports vbus_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk vbus_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk vbus_clk}]

# The tester drives both clock ports. No chain holds flip-flops of both clocks
# and no other path joins them.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Shift: every scan flip-flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode: the resets bypass their synchronizers and reach the flip-flops
# straight from the ports.
set_case_analysis 1 [get_ports test_mode]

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

set tester_input  10.0
set tester_output 10.0

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# scan chains 0 to 14
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $tester_input  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0            $core_scan_inputs
set_output_delay {*}$core_outside -max $tester_output $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0            $core_scan_outputs

# functional ports of the core domain
set core_inputs  [get_ports {ts_data[*] ts_valid[*] ts_start[*] ts_error[*]
                             axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid bist_start}]
set core_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
                             axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready bist_done bist_fail}]
set_input_delay  {*}$core_outside -max $tester_input  $core_inputs
set_input_delay  {*}$core_outside -min 0.0            $core_inputs
set_output_delay {*}$core_outside -max $tester_output $core_outputs
set_output_delay {*}$core_outside -min 0.0            $core_outputs

# ------------------------------------------------------------------------------
# vbus_clk interfaces
# ------------------------------------------------------------------------------

set bus_outside [at_mean_arrival vbus_clk]

# scan chain 15
set_input_delay  {*}$bus_outside -max $tester_input  [get_ports {scan_in[15]}]
set_input_delay  {*}$bus_outside -min 0.0            [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max $tester_output [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0.0            [get_ports {scan_out[15]}]

# pass-through bus
set_input_delay  {*}$bus_outside -max $tester_input  [get_ports {vbus_in[*]}]
set_input_delay  {*}$bus_outside -min 0.0            [get_ports {vbus_in[*]}]
set_output_delay {*}$bus_outside -max $tester_output [get_ports {vbus_out[*]}]
set_output_delay {*}$bus_outside -min 0.0            [get_ports {vbus_out[*]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# In test mode each reset reaches its flip-flops through the synchronizer's
# bypass. It is held steady while the chains shift, so its wire is only held
# to half a shift period and its hold check is dropped.
set shift_half [expr {0.5 * $shift_period}]
set_max_delay $shift_half -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n vbus_rst_n}]

# No hold check on asynchronous resets, see above.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n vbus_rst_n}]
