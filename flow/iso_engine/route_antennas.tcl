# Antenna rounds on the routed top, after the route cleanup
#
# The macros' diodes (macro_antennas.tcl) protect the gate behind a macro pin
# only where the route joins them to the pin's net at or below the layer of
# the wire over the ratio. The router joins a diode wherever its wires run,
# and on top-route-24 two pins of bank 0's upper SRAM had theirs joined only
# above Metal4. The SRAMs' abstracts give each input's gate area, so the
# kit's cumulative ratio (200) flags such a pin on the routed nets, and each
# round puts a new diode beside every pin and gate over the ratio, where the
# router joins it next to the pin, and routes those nets again among the
# kept wires (eco_antenna_rounds), at most ROUTE_ANTENNA_ROUNDS rounds.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_2_route_cleanup.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/5_route_antennas_drc.rpt
set route_args [flow_route_args $report $::env(ROUTE_CLEANUP_END_ITERATION)]

eco_antenna_rounds $route_args $report $::env(ROUTE_ANTENNA_ROUNDS)
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.log
if {![design_is_routed]} {
  error "Route antennas: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
