# Timing ECO on the routed top, run in the flow variant eco: antennas
#
# Rounds of diodes on the routed nets over the antenna ratio, each followed
# by detailed routing, at most MAX_REPAIR_ANTENNAS_ITER_DRT rounds
# (eco_antenna_rounds).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_5_eco_route.odb ../base/5_route.sdc

set report $::env(REPORTS_DIR)/5_eco_antennas_drc.rpt
set route_args [list -output_drc $report -or_seed $::env(OR_SEED) -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
eco_antenna_rounds $route_args $report $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_antennas.odb
