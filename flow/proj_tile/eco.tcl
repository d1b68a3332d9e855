# ============================================================================
# eco.tcl : tile timing repair on the built clock tree
# ============================================================================

# Constraints again, now that the port budgets can count from the tree's
# mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
mend_clock_sinks
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Setup first, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
