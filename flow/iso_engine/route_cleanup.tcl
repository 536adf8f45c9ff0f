# Cleanup rounds on the detailed router's result
#
# Violations that the router leaves after its guide passes stay through the
# rest: on top-route-23 the 83 shorts and spacing faults left after pass 13
# were all still there after pass 15, and on top-route-18's ECO the 18 shorts
# left after pass 11 were there after 64. The nets that the router's last
# report names get new guides from a global route of only those nets
# (eco_reguide) and are routed again among the kept wires, then the cleanup
# rounds of the timing ECO follow (eco_cleanup). On their old guides the 19
# nets of top-route-24's corner at tile 1 went back to 39 violations, which
# stayed through passes of ten minutes each.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Same router options as the flow's detailed route
set report $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt
file copy -force $::env(REPORTS_DIR)/5_route_drt_drc.rpt $report
set route_args [flow_route_args $report $::env(ROUTE_CLEANUP_END_ITERATION)]

set names [lindex [eco_violation_nets $report] 0]
if {[llength $names] > 0} {
  puts "Route cleanup: new guides for [llength $names] nets in violations"
  eco_reguide $names
}
set left [eco_cleanup $route_args $report]
if {![design_is_routed]} {
  error "Route cleanup: the design has unrouted nets"
}
if {$left > 0} {
  puts "Route cleanup: $left signal nets are still in violations (see $report)"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_cleanup.odb
