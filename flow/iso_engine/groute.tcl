# Global route of the placed top, for congestion and timing before the tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion $::env(REPORTS_DIR)/3_groute_congestion.rpt
pin_access
global_route -allow_congestion -verbose -congestion_report_file $congestion

# Timing on global-route parasitics, clocks still ideal
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 \
  > $::env(REPORTS_DIR)/3_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/3_groute_hold.rpt

orfs_write_db $::env(RESULTS_DIR)/3_groute.odb

# Overflow by floorplan region
source $::env(TOP_FLOW)/overflow.tcl
