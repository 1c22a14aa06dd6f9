# ==============================================================================
# cts_post.tcl : timing repair against the built clock tree
# ==============================================================================

# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before the repair. The flow has dropped
# SDC_FILE by this stage and passes the path as TSD_SDC_FILE.
set ::clock_tree_built 1
source $::env(TSD_SDC_FILE)

# Hold into the SRAM inputs reads up to 0.12 ns better here than at sign-off
# (run 14), against about 0.07 ns elsewhere. Their clock pins get 0.1 ns
# more hold uncertainty for the repairs, which the SDC written for the later
# stages keeps.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            set_clock_uncertainty -hold 0.15 [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
