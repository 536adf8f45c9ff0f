# Last global route of the top, in a session of its own after the last diodes

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_antennas.odb 4_cts.sdc
source $::env(TOP_FLOW)/groute_full.tcl

# Routed again in the session that inserted them, release-1.0's last diodes
# left setup at -1.66 ns. The same database routed in a new session gave
# -0.13 ns, and a second full route in that session -0.16 ns. This stage's
# first run ended at -0.31 ns (top-route-16).
route_all $::env(REPORTS_DIR)/congestion_final.rpt "after the last antenna diodes, routed in full"
report_check_types -max_slew -max_capacitance -violators

# Electrical repair on this route
# Each full route lays the long nets out again, and the ones from the framer
# and the unit buffers to the SRAM rows and the tiles came out of top-route-16's
# last route at up to 5.3 ns of slew (limit 2.51 ns, 227 pins), after the
# repair session had mended them on its own route.
repair_design_helper
detailed_placement
route_all $::env(REPORTS_DIR)/congestion_final_repaired.rpt "after the last electrical repair, routed in full"
report_check_types -max_slew -max_capacitance -violators
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_routed.log

# Diodes on the route that detailed routing follows
# The full route above moves the nets that the earlier diodes were placed
# for (top-route-16: 58 nets over the ratio after the antenna session, 201
# after this route). Only the nets over the ratio here get diodes and are
# routed again, incrementally, so the guides of every other net stay as
# timed above.
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
if {[catch {report_stage "after the diodes on the final route"} message]} {
  puts "global route timing after the diodes on the final route not reported: $message"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
