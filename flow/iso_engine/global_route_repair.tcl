# Global route of the top around its antenna diodes, and the timing repair

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_diodes.odb 4_cts.sdc
source $::env(TOP_FLOW)/groute_full.tcl
route_all $::env(REPORTS_DIR)/congestion_diodes.rpt "around the antenna diodes"

# The repairs work on the parasitics of full routes. After the incremental
# route of the electrical repair's 247 buffers, setup read -5.7 ns where the
# full route gave -0.76 ns (release-1.0), and the timing repair spent its
# moves on loops that the next full route undid.
repair_design_helper
detailed_placement
route_all $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt "after the electrical repair, routed in full"
repair_timing_helper
set repaired [sta::worst_slack -max]
detailed_placement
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
  detailed_placement
  route_all $::env(REPORTS_DIR)/congestion_repaired_$round.rpt "after repair round $round, routed in full"
}

# The last antenna diodes go in in a session of their own (global_route_antennas.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
