# Floorplan, pin, layer and scan targets of level CHECK_LEVEL, held against database CHECK_DB

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set floorplan_database [file join [file dirname $database] 2_floorplan.odb]
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_database $::env(CHECK_FLOORPLAN_DB)
}

# Targets
switch $level {
  iso_tile {
    set targets {
      utilization 58.0
      utilization_tolerance 0.5
      aspect 0.5
      aspect_tolerance 0.01
      pin_edges {* south}
      signal_top_layer Metal4
      supply_pin_layer Metal5
      supply_nets {VDD VSS}
      chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
    }
  }
  default {
    puts "FAIL level: no targets for $level"
    exit 1
  }
}

set ::failures 0
set ::checks 0
proc report_check {item passed detail} {
  incr ::checks
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Starting utilization, from the floorplan database
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_database
set block [[$floorplan getChip] getBlock]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [dict get $targets utilization]
set tolerance [dict get $targets utilization_tolerance]
report_check utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% of the core at the floorplan (%s), target %.1f%% +- %.1f" \
    $utilization [file tail $floorplan_database] $target $tolerance]

# Outline
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
set aspect [expr {$height / $width}]
set target [dict get $targets aspect]
report_check aspect [expr {abs($aspect - $target) <= [dict get $targets aspect_tolerance] * $target}] \
  [format "die %.2f x %.2f um, height over width %.4f, target %.4f" $width $height $aspect $target]

# Pin sides
# pin_edges pairs a port pattern with its edge, and the first match counts.
set off_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge ""
  foreach {pattern side} [dict get $targets pin_edges] {
    if {[string match $pattern [$bterm getName]]} {
      set edge $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_edge [switch $edge {
        south {expr {[$box yMin] == [$die yMin]}}
        north {expr {[$box yMax] == [$die yMax]}}
        west {expr {[$box xMin] == [$die xMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        default {expr 0}
      }]
      if {!$on_edge} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
set off_edge [lsort -unique $off_edge]
report_check pins [expr {[llength $off_edge] == 0}] \
  "[expr {$signal_pins - [llength $off_edge]}] of $signal_pins signal pins on their edges ([dict get $targets pin_edges])[expr {[llength $off_edge] ? ", off them: [lrange $off_edge 0 9]" : ""}]"

# Routing layers
set top_layer [dict get $targets signal_top_layer]
set tech [$block getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report_check pin_layers [expr {[llength $high_pins] == 0}] \
  "signal pins at or below $top_layer[expr {[llength $high_pins] ? ", above it: [lrange $high_pins 0 9]" : ""}]"

set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
report_check wire_layers [expr {[llength $high_wires] == 0}] \
  "signal wires at or below $top_layer[expr {[llength $high_wires] ? ", above it: [lrange $high_wires 0 9]" : ""}]"

set routing_level [$block getMaxRoutingLayer]
report_check routing_layers [expr {$routing_level > 0 && $routing_level <= $top_level}] \
  "the database routes signals up to [[$tech findRoutingLayer $routing_level] getName], target $top_layer"

if {[info exists ::env(CHECK_MAX_ROUTING_LAYER)]} {
  report_check routing_setting [expr {$::env(CHECK_MAX_ROUTING_LAYER) eq $top_layer}] \
    "the flow routes signals up to $::env(CHECK_MAX_ROUTING_LAYER), target $top_layer"
}

# Supply pins
set supply_layer [dict get $targets supply_pin_layer]
foreach name [dict get $targets supply_nets] {
  set layers {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  report_check supply_pins_$name [expr {$layers eq [list $supply_layer]}] \
    "pins on [expr {[llength $layers] ? $layers : "no layer"}], target $supply_layer"
}

# Scan chains
# A chain runs from its scan input port through buffers and the SCD pin and Q
# of each scan flop to its scan output port.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc next_links {net scan_out} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained {}
set chains [dict get $targets chains]
foreach chain $chains {
  lassign $chain scan_in scan_out
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    report_check chain_$scan_in 0 "port $scan_in or $scan_out missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set status ""
  while {$status eq ""} {
    set links [next_links $net $scan_out]
    if {[llength $links] != 1} {
      set status "breaks after $length flops with [llength $links] next links"
    } elseif {$links eq "port"} {
      set status done
    } elseif {[dict exists $chained [[lindex $links 0] getName]]} {
      set status "meets [[lindex $links 0] getName] a second time"
    } else {
      set flop [lindex $links 0]
      dict set chained [$flop getName] 1
      incr length
      set net [[$flop findITerm Q] getNet]
    }
  }
  report_check chain_$scan_in [expr {$status eq "done" && $length > 0}] \
    "$scan_in to $scan_out [expr {$status eq "done" ? "through $length scan flops" : $status}]"
}

set flops 0
set plain {}
set unchained {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  incr flops
  if {![is_scan_flop $inst]} {
    lappend plain [$inst getName]
  } elseif {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
report_check scan_flops [expr {[llength $plain] == 0}] \
  "[expr {$flops - [llength $plain]}] of $flops flops are scan flops[expr {[llength $plain] ? ", not: [lrange $plain 0 9]" : ""}]"
set open_pins {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    foreach pin {D CLK SCD SCE Q} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/$pin
      }
    }
  }
}
report_check scan_pins [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] open D, CLK, SCD, SCE or Q pins on scan flops[expr {[llength $open_pins] ? ": [lrange $open_pins 0 9]" : ""}]"
report_check scan_coverage [expr {[llength $unchained] == 0 && [dict size $chained] > 0}] \
  "[dict size $chained] scan flops on [llength $chains] chains[expr {[llength $unchained] ? ", [llength $unchained] on none: [lrange $unchained 0 9]" : ""}]"

puts "check_floorplan $level: $::checks checks, $::failures failed"
if {$::failures} {
  exit 1
}
