# Timing ECO on the routed top, run in the flow variant eco: the repair
#
# The base run's routed database is repaired for the last setup, hold, slew
# and capacitance misses at sign-off's RC corners. Only new and resized
# cells move, and only the nets whose pins changed or moved lose their wires
# and get new guides: every other wire of the base run stays. The stages
# that follow route the changed nets (eco_route.tcl), repair antennas
# (eco_antennas.tcl) and fill and time the result (eco_final.tcl), each from
# the database that the one before saved.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
# Legalisation keeps the flow's cell padding (padding.tcl)
source $::env(TOP_FLOW)/padding.tcl
set_flow_padding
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

# Extraction rewrites every wire it reads into ordered paths of many points,
# and the detailed router misreads those that end on an extended point at a
# macro or port pin: it drops the corner before that point and then refuses
# the diagonal that it is left with (DRT-1010). A copy of each routed wire is
# kept through the extraction, so that the router reads its own wires again.
set routed_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  }
}

extracted_timing 5_4_eco_before

set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair, with the global route of the base run kept for the changed nets
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/groute_layers.tcl
global_route -start_incremental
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

# The nets whose pins changed or moved lose their wires; the incremental
# global route gives them new guides, and detailed routing routes them among
# the kept wires. Every other net gets its routed wire back in place of the
# extracted one. (On top-route-9's routed database, with one net cleared,
# the first pass among the kept wires ended at 262 violations, 198 of them
# Metal1 spacing where the fill had stood, which the later passes repair.)
set after [net_pins $block]
set changed 0
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set kept [expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]}]
  if {!$kept} {
    incr changed
  }
  if {![dict exists $routed_wires $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # The copy goes back on the net even where it is then destroyed, because
  # destroying a wire without a net floods the log (ODB-0062).
  [dict get $routed_wires $name] attach $net
  dict unset routed_wires $name
  if {!$kept} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}

# Copies of the nets that the repair removed
dict for {name copy} $routed_wires {
  odb::dbWire_destroy $copy
}
puts "ECO: $changed nets changed, wires of $cleared nets removed"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
