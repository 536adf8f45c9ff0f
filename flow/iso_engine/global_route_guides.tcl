# Last global route of the top, with diodes on the nets that it leaves over the antenna ratio

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_final.odb 4_cts.sdc
source $::env(TOP_FLOW)/groute_full.tcl
route_all $::env(REPORTS_DIR)/congestion_guides.rpt "after the last electrical repair, routed in full"
report_check_types -max_slew -max_capacitance -violators
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_routed.log
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_routed.odb

# Diodes on the route that detailed routing follows
# A full route moves the nets that the earlier diodes were placed for
# (top-route-16: 58 nets over the ratio after the antenna session, 201 after
# the next route). Only the nets over the ratio here get diodes and are
# routed again, incrementally, so the guides of every other net stay as
# timed above.
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
