# Global route of the top, its electrical repair and its antenna diodes
#
# The flow's stage routes the repair's changes incrementally with no room for
# overflow, and on the top it stopped there with GRT-0232 at a few gcells at
# the bank channels' mouths (top-route-10). Here every global route may end
# with a little overflow, which detailed routing clears, and each full route
# gets 100 rounds to remove it.
#
# The timing repair comes last, in global_route_repair.tcl. Routed again in
# full around the antenna diodes after the repair, the merge's nets moved and
# setup fell from -0.09 to -3.19 ns (top-route-11), and nothing repaired
# that. Here the diodes go in after the electrical repair, and the next
# session routes every net again around them before it repairs the timing.
# That takes a session of its own: after an antenna repair in the same
# session every repair stopped (EST-0104, inconsistent parasitics state),
# even after a full route (top-route-12), and a full route there gave far
# worse timing than one in a new session (release-1.0). The last diodes,
# the last electrical repair and the last full route have sessions of their
# own too (global_route_antennas.tcl, global_route_final.tcl,
# global_route_guides.tcl).

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
# Legalisation keeps the flow's cell padding (padding.tcl)
source $::env(TOP_FLOW)/padding.tcl
set_flow_padding

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Electrical repair
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Antennas by diodes alone, with a margin on the ratio (GRT_ANTENNA_MARGIN,
# backend.mk) for the wires that detailed routing makes longer than the guides
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_diodes.odb
