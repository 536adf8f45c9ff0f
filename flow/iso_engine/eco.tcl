# Timing ECO on the routed top, run in the flow variant eco
#
# The base run's routed database is repaired for the last setup, hold, slew
# and capacitance misses on its own extracted parasitics. Only new and
# resized cells move; every net is then routed again, as in the base run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
# Legalisation keeps the flow's cell padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pins of every signal net, with their places, to find what the repair touched
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Extracted parasitics at sign-off's RC corners: the nominal extraction with
# its capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  foreach {corner rc} {slow max fast min} {
    exec python3 $::env(COMMON_FLOW)/../../scripts/handoff_spef.py $nominal $::env(RESULTS_DIR)/${name}_$rc.spef --corner $rc
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$rc.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

extracted_timing 5_4_eco_before

set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalization moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that changed, for the log
set after [net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && !([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    incr changed
  }
}
puts "ECO: $changed nets changed"

# Every net is routed again, globally and then in detail
# Kept wires do not serve the router here. Read back, some wires that end
# on an off-grid macro pin with an extended point (137 nets on the SRAM and
# tile pin rows of top-route-9) stop it with DRT-1010 (non-orthogonal wire);
# with those nets' wires removed as well, its first pass among the kept wires
# stood at 478,348 violations at 60%, against 39,492 for the base run's
# whole first pass. The incremental global route of the changed nets had not
# ended after ten minutes for 5,023 nets. So the ECO routes as the base run
# does: global route on the base run's layer capacities, then detailed
# routing from the guides alone.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared nets removed"
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/groute_layers.tcl
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# With the stock 30 extra iterations this global route kept an overflow of
# one in two gcells, and the antenna repair after it congested the guides so
# far that the router refused them (DRT-0352); with 100 it ends without
# overflow (37.7% of the derated tracks).
#
# Antenna repair on the global route, as the flow's global-route stage does.
# Without it, the first detailed route left 550 nets over the antenna ratio,
# and the 869 diodes of the repair that followed congested the guides so far
# that the router refused them (DRT-0352).
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose

# Routing, as the base run routes, then antenna repair on the rerouted nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

extracted_timing 5_4_eco_after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
