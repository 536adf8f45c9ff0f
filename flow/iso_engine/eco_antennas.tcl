# Timing ECO on the routed top, run in the flow variant eco: antennas
#
# Rounds of diodes on the routed nets over the antenna ratio, each followed
# by detailed routing, at most MAX_REPAIR_ANTENNAS_ITER_DRT rounds. The
# diodes' incremental global route may cross crowded gcells: without
# -allow_congestion it marks the guides congested, and the router then
# refuses them all (DRT-0352, seen on top-route-18's ECO). Each round's
# routing gets the cleanup rounds of eco_cleanup.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_5_eco_route.odb ../base/5_route.sdc

set report $::env(REPORTS_DIR)/5_eco_antennas_drc.rpt
set route_args [list -output_drc $report -or_seed $::env(OR_SEED) -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  eco_route $route_args
  eco_cleanup $route_args $report
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_antennas.odb
