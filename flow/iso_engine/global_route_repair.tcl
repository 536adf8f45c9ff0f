# Global route of the top around its antenna diodes, and the timing repair

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_diodes.odb 4_cts.sdc
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/groute_layers.tcl
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt
set_propagated_clock [all_clocks]

proc report_stage {what} {
  estimate_parasitics -global_routing
  puts "global route timing $what"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_stage "around the antenna diodes"

proc route_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report
}
repair_design_helper
route_changes $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
estimate_parasitics -global_routing
repair_timing_helper
set repaired [sta::worst_slack -max]
route_changes $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
report_stage "after the repair"

# An incremental route can take a repaired net round a crowded stage
# (top-route-11: two merge nets at 0.65 pF each). The timing repair runs
# again on what the route left, up to GRT_REPAIR_ROUNDS more times, while
# the route loses more than 50 ps of what the repair reached.
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  if {[sta::worst_slack -max] >= min($repaired, 0.0) - 0.05} {
    break
  }
  repair_timing_helper
  set repaired [sta::worst_slack -max]
  route_changes $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
  report_stage "after repair round $round"
}

# Antennas of the nets that the repair made or moved
if {[check_antennas] > 0} {
  repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -allow_congestion
  check_placement -verbose
  report_stage "after the last antenna diodes"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
