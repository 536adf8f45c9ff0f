# Timing ECO on the routed top, run in the flow variant eco: routing
#
# The nets that the repair (eco_repair.tcl) changed are routed among the
# kept wires of the base run. Where the router ends with violations, the
# cleanup rounds of eco_cleanup route the nets that its report names again.
#
# The changed nets first get new guides from a global route of only those
# nets, on the other nets' wires without the layer derates (eco_reguide).
# The repair's incremental global route counts the saved guides of every
# other net as usage, finds the routed top full, and sends changed nets far
# round it: on top-route-18's ECO, 250 of the 1,364 changed nets got guides
# over twice their pins' half-perimeter plus 100 um, up to 12.8 mm for
# u_merge/net6579 (1.05 mm between its pins), and the routed result read
# -15.77 ns of setup at the slow corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_4_eco_repair.odb ../base/5_route.sdc
set block [ord::get_db_block]

# The changed nets: those that the repair left without a wire
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
puts "ECO: new guides for [llength $changed] changed nets"
eco_reguide $changed

set report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_args [list -output_drc $report -or_seed $::env(OR_SEED) -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
eco_route $route_args
eco_cleanup $route_args $report

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
