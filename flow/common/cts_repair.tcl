# Timing repair on the built clock tree, sourced as POST_CTS_TCL at each level

# Port budgets
# The SDC places the port delays at the mean clock arrival once the tree is
# marked as built. Sourcing it again redefines the clocks, so they are
# propagated again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
