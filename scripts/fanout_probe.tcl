# ==============================================================================
# fanout_probe.tcl : fanout limit that the timer applies to a 12-sink net
# ==============================================================================

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(PROBE_NETLIST)
link_design fanout_probe

puts "constraints without a fanout limit"
report_check_types -max_fanout -violators

puts "constraints with a fanout limit of 20"
set_max_fanout 20 [current_design]
report_check_types -max_fanout -violators
