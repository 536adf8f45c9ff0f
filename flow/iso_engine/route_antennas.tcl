# Antenna rounds on the routed top, after the route cleanup
#
# A macro's diode (macro_antennas.tcl) protects the gate behind its pin only
# where the route joins it to the pin's net at or below the layer of the
# wire over the ratio. The router's antenna check counts a diode only from
# the metal that joins it, so it flags such a pin on the routed net, but it
# reads the SRAMs' abstracts, which leave out the macro's own wire behind
# each input pin. The macro pins are therefore judged with that wire
# counted (macro_pins_strict, eco_common.tcl). Each round puts a new diode
# beside every pin and gate over the ratio, where the router joins it next
# to the pin, and routes those nets again among the kept wires
# (eco_antenna_rounds), at most ROUTE_ANTENNA_ROUNDS rounds. The pins' models
# are set back to the LEF's before the database is written, and the last
# report reads them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_2_route_cleanup.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/5_route_antennas_drc.rpt
set route_args [flow_route_args $report $::env(ROUTE_CLEANUP_END_ITERATION)]

macro_pins_strict
set over [eco_antenna_rounds $route_args $report $::env(ROUTE_ANTENNA_ROUNDS)]
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas_strict.log
macro_pins_lef
puts "Route antennas: $over nets over the ratio with the macro pins' own wire counted"
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.log
if {![design_is_routed]} {
  error "Route antennas: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
