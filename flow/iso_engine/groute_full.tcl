# Global-route sessions of the top after the first: routing set-up, and full routes with their timing

# Legalisation keeps the flow's cell padding (padding.tcl)
source $::env(TOP_FLOW)/padding.tcl
set_flow_padding
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/groute_layers.tcl
pin_access
set_propagated_clock [all_clocks]

# Full routes give the worst 30% of nets by slack the first claim on the
# crowded gcells and weigh each layer's resistance. On top-route-13's last
# database that took one full route from -1.19 ns (TNS -5.2 ns, hold
# -0.56 ns) to -0.55 ns (TNS -1.3 ns, hold -0.02 ns).
set ::full_route_options {-critical_nets_percentage 30 -resistance_aware}

proc report_stage {what} {
  estimate_parasitics -global_routing
  puts "global route timing $what"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Every net is routed again together, also after a repair. An incremental
# route fits only the nets that a step changed round the routes that stand,
# and at a crowded gcell it may give one a loop of millimetres: on
# top-route-13 a merge net of three pins within 108 um, at the mouth of tile
# 1's channel, got 3.97 mm of guides (0.62 pF, 9 ns of slew), and setup fell
# from the repair's -0.22 ns to -7.65 ns. A full route shares the room out
# among all nets again.
proc route_all {report what} {
  global_route -congestion_iterations 100 -allow_congestion -verbose {*}$::full_route_options \
    -congestion_report_file $report
  report_stage $what
}
