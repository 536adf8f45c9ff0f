# Last global route of the top, whose guides detailed routing follows

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_final.odb 4_cts.sdc
source $::env(TOP_FLOW)/groute_full.tcl
route_all $::env(REPORTS_DIR)/congestion_guides.rpt "after the last electrical repair, routed in full"
report_check_types -max_slew -max_capacitance -violators

# No diodes go in here. The antenna repair routes the nets that it gives
# diodes again incrementally, round the routes that stand, and that cost
# top-route-18's guides 3 ns: timed from the saved guides, setup read
# -0.60 ns without the repair's 488 diodes and -3.58 ns with them (TNS -13.9
# and -61.3 ns). The nets over the ratio are left to the antenna rounds of
# the ECO, which route them among the detailed router's wires.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
# The nets that this route sends far round get guides of their own in the
# next session (global_route_detours.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_guides.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_guides.sdc
