# Global route of the top after the last diodes, and the last electrical repair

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
# and the unit buffers to the SRAM rows and the tiles came out of
# top-route-16's last route at up to 5.3 ns of slew (limit 2.51 ns, 227
# pins), after the repair session had mended them on its own route. The
# repaired nets are routed in the next session, since a full route late in a
# session can lose far more than the repair moved: top-route-17's second
# repair round changed 39 cells and its route read -2.69 ns, where the next
# session routed the same netlist at -0.19 ns.
repair_design_helper

# The cells that the tree's and the global route's repairs put behind the
# macros' pins get their antenna diodes here (macro_antennas.tcl), for the
# last full route (global_route_guides.tcl) to take in. The repair's buffers
# are legalised first, so that no legalisation moves a cell away from its
# diode after it.
detailed_placement
source $::env(TOP_FLOW)/macro_antennas.tcl
place_macro_diodes
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_final.odb
