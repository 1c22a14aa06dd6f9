# ==============================================================================
# route_repair.tcl : timing and limit repair on the routed wires (laypnr)
# ==============================================================================
#
# Sourced at the end of flow/route_eco.tcl, after detailed routing. The
# bus span leaves no room for repeaters on the nets that cross it, so the
# last setup, hold and load misses are repaired on extracted parasitics of
# the routed design, with the wires of each change routed again.
# repair_routed_timing is a command of laypnr.

set rules $::env(RCX_RULES)
repair_routed_timing -rounds 4 -more_rounds -setup_margin 0.5 -hold_margin 0.06 \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin 10 -cap_margin 10] \
    -route_args [list -or_seed $::env(OR_SEED) -verbose 1]
