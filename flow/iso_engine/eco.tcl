# Timing ECO on the routed top, run in the flow variant eco
#
# The base run's routed database is repaired for the last setup, hold, slew
# and capacitance misses at sign-off's RC corners. Only new and resized
# cells move, and only the nets whose pins changed or moved lose their wires
# and are routed again: every other wire of the base run stays.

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

# With the routed wires back, the router refused none of them on
# release-1.0's database. The retry stays for pins of untouched nets that
# it finds no access point for (DRT-1231, seen on top-route-9) and for any
# wire that it still refuses (DRT-1010). It names the nets in this stage's
# log, their wires are removed too, they keep their guides, and the routing
# runs again.
proc eco_route {route_args} {
  set block [ord::get_db_block]
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}]
  set log [file join $::env(LOG_DIR) $stem.log]
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    set offset [file size $log]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    after 2000
    set stream [open $log r]
    seek $stream $offset
    set text [read $stream]
    close $stream
    set names {}
    foreach {line name} [regexp -all -inline -line {DRT-(?:1010|1231)\].* net (\S+)\s*$} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "ECO: detailed routing failed ($message) and named no net"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: routing attempt $attempt refused [llength $names] nets; their wires removed"
  }
  error "ECO: detailed routing failed twelve times"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
eco_route $route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_route $route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

extracted_timing 5_4_eco_after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
