# Global route of the repaired top, with diodes on the antenna violations that the repair left

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_repaired.odb 4_cts.sdc
source $::env(TOP_FLOW)/groute_full.tcl
route_all $::env(REPORTS_DIR)/congestion_repaired_final.rpt "after the repair"

# Only the nets over the ratio get diodes here. With the first diodes'
# margin, this repair took 338 nets and over 2,400 diodes (release-1.0).
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -allow_congestion
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_antennas.odb
