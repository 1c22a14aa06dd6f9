# ==============================================================================
# cts_post.tcl : timing repair against the built clock tree
# ==============================================================================

# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before the repair. The flow has dropped
# SDC_FILE by this stage and passes the path as TSD_SDC_FILE.
set ::clock_tree_built 1
source $::env(TSD_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
