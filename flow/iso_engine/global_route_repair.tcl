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

# Full routes give the worst 30% of nets by slack the first claim on the
# crowded gcells and weigh each layer's resistance. On top-route-13's last
# database that took one full route from -1.19 ns (TNS -5.2 ns, hold
# -0.56 ns) to -0.55 ns (TNS -1.3 ns, hold -0.02 ns).
set ::full_route_options {-critical_nets_percentage 30 -resistance_aware}
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$::full_route_options \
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

# Every net routed again together. An incremental route fits only the nets
# that a step changed round the routes that stand, and at a crowded gcell it
# may give one a loop of millimetres: on top-route-13 a merge net of three
# pins within 108 um, at the mouth of tile 1's channel, got 3.97 mm of
# guides (0.62 pF, 9 ns of slew), and setup fell from the repair's -0.22 ns
# to -7.65 ns. A full route shares the room out among all nets again.
proc route_all {report what} {
  global_route -congestion_iterations 100 -allow_congestion -verbose {*}$::full_route_options \
    -congestion_report_file $report
  report_stage $what
}

repair_design_helper
route_changes $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
estimate_parasitics -global_routing
repair_timing_helper
set repaired [sta::worst_slack -max]
route_changes $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
route_all $::env(REPORTS_DIR)/congestion_repaired.rpt "after the repair, routed in full"

# The timing repair runs again on what the full route left, up to
# GRT_REPAIR_ROUNDS more times, while the route loses more than 50 ps of
# what the repair reached.
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  if {[sta::worst_slack -max] >= min($repaired, 0.0) - 0.05} {
    break
  }
  # A repair after a full route in the same session is new here: should it
  # stop with an error, the stage goes on with what the last route gave.
  if {[catch {repair_timing_helper} error]} {
    puts "repair round $round stopped: $error"
    route_all $::env(REPORTS_DIR)/congestion_repaired_$round.rpt "after the stopped repair round $round, routed in full"
    break
  }
  set repaired [sta::worst_slack -max]
  route_changes $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
  route_all $::env(REPORTS_DIR)/congestion_repaired_$round.rpt "after repair round $round, routed in full"
}

# Antennas of the nets that the repair made or moved, within the same ratio
# margin as the first diodes (global_route.tcl), and every net routed again
# round any new diodes. No repair may follow the diodes in this session
# (EST-0104), so hold and setup stand as this last route leaves them.
if {[repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) \
       -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion]} {
  check_placement -verbose
  route_all $::env(REPORTS_DIR)/congestion_final.rpt "after the last antenna diodes, routed in full"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
