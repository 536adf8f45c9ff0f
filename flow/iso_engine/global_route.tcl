# Global route of the top with its repair, run in place of the flow's stage
#
# The flow's stage routes the repair's changes incrementally with no room for
# overflow, and on the top it stopped there with GRT-0232 at a few gcells at
# the bank channels' mouths (top-route-10). Here every global route may end
# with a little overflow, which detailed routing clears, and the first one
# gets 100 rounds to remove it.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
# Legalisation keeps the flow's cell padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global route's parasitics
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas by diodes alone, and the jumpers left to detailed routing
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
source $::env(TOP_FLOW)/global_route_final.tcl
