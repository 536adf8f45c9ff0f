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
      outline {869.76 434.70}
      pin_edges {* south}
      signal_top_layer Metal4
      supply_pin_layers Metal5
      supply_nets {VDD VSS}
      chains {
        {scan_in[0] scan_out[0] clk {}}
        {scan_in[1] scan_out[1] clk {}}
      }
    }
  }
  iso_engine {
    set targets {
      outline {2336.04 2336.04}
      pin_edges {
        tower_* west cand_* east
        clk south rst_n south sc_clk south sc_rst_n south reg_* south scan_* south test_mode south
      }
      free_edges north
      macros {
        */u_sram_lo/* {MX R180} 6
        */u_sram_hi/* {R0 MY} 6
        u_tile_* {R0 MY} 6
      }
      halo 2.0
      plain_channel 40.0
      diode_cell sg13g2_antennanp
      diode_reach 75.0
      diode_free_pins {clk A_CLK A_BIST_CLK}
      signal_top_layer Metal5
      supply_pin_layers {TopMetal1 TopMetal2}
      supply_nets {VDD VSS}
      chains {
        {scan_in[0] scan_out[0] sc_clk {}}
        {scan_in[1] scan_out[1] clk u_tile_0}
        {scan_in[2] scan_out[2] clk u_tile_1}
        {scan_in[3] scan_out[3] clk u_tile_2}
        {scan_in[4] scan_out[4] clk u_tile_3}
        {scan_in[5] scan_out[5] clk u_tile_4}
        {scan_in[6] scan_out[6] clk u_tile_5}
      }
      first_stage *stage_first*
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
if {[dict exists $targets utilization]} {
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
}

# Outline
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
lassign [dict get $targets outline] target_width target_height
report_check outline [expr {[$die xMin] == 0 && [$die yMin] == 0
                            && abs($width - $target_width) < 0.0005 && abs($height - $target_height) < 0.0005}] \
  [format "die %.2f x %.2f um (height over width %.4f), target %.2f x %.2f um" \
    $width $height [expr {$height / $width}] $target_width $target_height]

# Pin sides
# pin_edges pairs a port pattern with its edge, and the first match counts.
proc box_edges {box die} {
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return $edges
}

set off_edge {}
set signal_pins 0
set group_counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge ""
  foreach {pattern side} [dict get $targets pin_edges] {
    if {[string match $pattern [$bterm getName]]} {
      set edge $side
      dict incr group_counts "$pattern $side"
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$edge ni [box_edges $box $die]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
set off_edge [lsort -unique $off_edge]
set groups {}
dict for {group count} $group_counts {
  lappend groups "$count $group"
}
report_check pins [expr {[llength $off_edge] == 0}] \
  "[expr {$signal_pins - [llength $off_edge]}] of $signal_pins signal pins on their edges ([join $groups {, }])[expr {[llength $off_edge] ? ", off them: [lrange $off_edge 0 9]" : ""}]"

if {[dict exists $targets free_edges]} {
  foreach edge [dict get $targets free_edges] {
    set found {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {$edge in [box_edges $box $die]} {
            lappend found [$bterm getName]
          }
        }
      }
    }
    set found [lsort -unique $found]
    report_check pins_$edge [expr {[llength $found] == 0}] \
      "[llength $found] pins on the $edge edge, target none[expr {[llength $found] ? ": [lrange $found 0 9]" : ""}]"
  }
}

# Macros
# Each macro must match one group and stand in one of its orientations.
if {[dict exists $targets macros]} {
  set macro_groups [dict get $targets macros]
  set found {}
  set wrong {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set group ""
    foreach {pattern orientations count} $macro_groups {
      if {[string match $pattern [$inst getName]]} {
        set group $pattern
        break
      }
    }
    if {$group eq ""} {
      lappend wrong "[$inst getName] in no group"
      continue
    }
    dict lappend found $group [$inst getName]
    if {[$inst getOrient] ni $orientations || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  set summary {}
  foreach {pattern orientations count} $macro_groups {
    set number [expr {[dict exists $found $pattern] ? [llength [dict get $found $pattern]] : 0}]
    if {$number != $count} {
      lappend wrong "$number of $count $pattern"
    }
    lappend summary "$number $pattern in [join $orientations { or }]"
  }
  report_check macro_orientation [expr {[llength $wrong] == 0}] \
    "[join $summary {, }][expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 9]" : ""}]"
}

# Keep-outs
# No row and no cell lies within the halo round a macro. A channel between
# two macros of a column that is wider than the plain-channel limit holds rows.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[dict exists $targets halo]} {
  set halo [expr {round([dict get $targets halo] * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [corners [$inst getBBox]] x0 y0 x1 y1
      lappend keepouts [list [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
    }
  }
  set inside {}
  foreach row [$block getRows] {
    foreach keepout $keepouts {
      if {[overlaps [corners [$row getBBox]] [lindex $keepout 1]]} {
        lappend inside "row [$row getName] in [lindex $keepout 0]"
      }
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr cells
    set box [corners [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend inside "[$inst getName] in [lindex $keepout 0]"
      }
    }
  }
  report_check halo [expr {[llength $keepouts] > 0 && [llength $inside] == 0}] \
    "[llength [$block getRows]] rows and $cells placed cells kept [dict get $targets halo] um from [llength $keepouts] macros[expr {[llength $inside] ? ", inside: [llength $inside], [lrange $inside 0 9]" : ""}]"
}

if {[dict exists $targets plain_channel]} {
  set limit [dict get $targets plain_channel]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set plain {}
  set channels 0
  foreach lower $macros {
    lassign [corners [$lower getBBox]] lx0 ly0 lx1 ly1
    set upper ""
    foreach other $macros {
      lassign [corners [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 < $lx1 && $lx0 < $ox1 && $oy0 >= $ly1
          && ($upper eq "" || $oy0 < [[$upper getBBox] yMin])} {
        set upper $other
      }
    }
    if {$upper eq ""} {
      continue
    }
    incr channels
    set gap [microns $block [expr {[[$upper getBBox] yMin] - $ly1}]]
    if {$gap <= $limit} {
      continue
    }
    set rows 0
    foreach row [$block getRows] {
      lassign [corners [$row getBBox]] rx0 ry0 rx1 ry1
      if {$ry0 >= $ly1 && $ry1 <= [[$upper getBBox] yMin] && $rx0 < $lx1 && $lx0 < $rx1} {
        incr rows
      }
    }
    if {$rows == 0} {
      lappend plain [format "%s to %s %.2f um" [$lower getName] [$upper getName] $gap]
    }
  }
  report_check plain_channels [expr {[llength $plain] == 0}] \
    "$channels channels between macros, none wider than $limit um without rows[expr {[llength $plain] ? ", except: [lrange $plain 0 9]" : ""}]"
}

# Macro diodes
# Each macro input, and each gate that a macro output drives, has a diode on
# its net within reach, by Manhattan distance. Clock pins are left to the tree.
# A 75 um branch at the 0.2 um minimum width, joined to its diode only at the
# far end, is 154 times the smallest gate (0.0975 um2), or 75 times an SRAM
# input's gate on top of the 41% that the SRAM's own wire takes.
proc distance {block a b} {
  lassign $a ax ay
  lassign $b bx by
  return [microns $block [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

if {[dict exists $targets diode_cell]} {
  set diode_cell [dict get $targets diode_cell]
  set reach [dict get $targets diode_reach]
  set free_pins [dict get $targets diode_free_pins]
  set pins 0
  set loads 0
  set missing {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $free_pins} {
        continue
      }
      set diodes {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $diode_cell} {
          set box [[$other getInst] getBBox]
          lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      set places {}
      if {[$iterm isInputSignal]} {
        incr pins
        lassign [$iterm getAvgXY] found x y
        lappend places [list [$macro getName]/[[$iterm getMTerm] getName] [list $x $y]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] isBlock] || ![$load isInputSignal]
              || [[[$load getInst] getMaster] getName] eq $diode_cell} {
            continue
          }
          incr loads
          set box [[$load getInst] getBBox]
          lappend places [list [[$load getInst] getName]/[[$load getMTerm] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
      }
      foreach place $places {
        lassign $place name point
        set nearest ""
        foreach diode $diodes {
          set gap [distance $block $point $diode]
          if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
          }
        }
        if {$nearest eq "" || $nearest > $reach} {
          dict lappend missing [$macro getName] [expr {$nearest eq "" ? "$name (none)" : [format "%s (%.1f um)" $name $nearest]}]
        }
      }
    }
  }
  set without {}
  dict for {name places} $missing {
    lappend without "[llength $places] at $name: [lrange [lsort $places] 0 2]"
  }
  report_check macro_diodes [expr {$pins > 0 && [dict size $missing] == 0}] \
    "$pins macro inputs and $loads gates behind macro outputs with a $diode_cell within $reach um[expr {[dict size $missing] ? ", without one [join $without {, }]" : ""}]"
}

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
    "the flow routes signals up to '$::env(CHECK_MAX_ROUTING_LAYER)', target $top_layer"
}

# Supply pins
set supply_layers [lsort [dict get $targets supply_pin_layers]]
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
  report_check supply_pins_$name [expr {$layers eq $supply_layers}] \
    "pins on [expr {[llength $layers] ? $layers : "no layer"}], target $supply_layers"
}

# Scan chains
# A chain runs from its scan input port through buffers, the SCD pin and Q of
# each scan flop and a macro's scan input and output of the same index, to
# its scan output port.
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
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list $inst Q]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list $inst "scan_out\[$index\]"]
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

# The clock port behind an instance's clock pin, through buffers and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

set chained {}
set chains [dict get $targets chains]
foreach chain $chains {
  lassign $chain scan_in scan_out clock tile
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    report_check chain_$scan_in 0 "port $scan_in or $scan_out missing"
    continue
  }
  set net [$bterm getNet]
  set links {}
  set status ""
  while {$status eq ""} {
    set next [next_links $net $scan_out]
    if {[llength $next] != 1} {
      set status "breaks after [llength $links] links with [llength $next] next links"
    } elseif {$next eq "port"} {
      set status done
    } else {
      lassign [lindex $next 0] inst output
      set key "[$inst getName] $output"
      if {[dict exists $chained $key]} {
        set status "meets $key a second time"
      } else {
        dict set chained $key 1
        lappend links [list $inst $output]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
          set status "ends at the open $key"
        }
      }
    }
  }

  set flops 0
  set problems {}
  set segments {}
  foreach link $links {
    lassign $link inst output
    set port [clock_port $inst]
    if {$port ne $clock} {
      lappend problems "[$inst getName] on clock '$port'"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend segments "[$inst getName]/$output"
    } else {
      incr flops
    }
  }
  set expected {}
  if {$tile ne ""} {
    set expected [list "$tile/scan_out\[0\]" "$tile/scan_out\[1\]"]
  }
  set ending {}
  foreach link [lrange $links end-[expr {[llength $expected] - 1}] end] {
    lassign $link inst output
    lappend ending "[$inst getName]/$output"
  }
  if {$status eq "done" && ($segments ne $expected || $ending ne $expected)} {
    lappend problems "macro chains [expr {[llength $segments] ? $segments : "none"}], target [expr {$tile eq "" ? "none" : "$expected at the end"}]"
  }
  if {[llength $links]} {
    set last [lindex $links end 0]
    if {[dict exists $targets first_stage] && [string match [dict get $targets first_stage] [$last getName]]} {
      lappend problems "ends on the synchroniser stage [$last getName]"
    }
  }
  set through "$flops scan flops[expr {[llength $segments] ? " and the macro chains [join $segments {, }]" : ""}] on $clock"
  report_check chain_$scan_in [expr {$status eq "done" && [llength $links] > 0 && [llength $problems] == 0}] \
    "$scan_in to $scan_out [expr {$status eq "done" ? "through $through" : $status}][expr {[llength $problems] ? ", wrong: [lrange $problems 0 9]" : ""}]"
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
  } elseif {![dict exists $chained "[$inst getName] Q"]} {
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
set chained_flops [expr {$flops - [llength $plain] - [llength $unchained]}]
report_check scan_coverage [expr {[llength $unchained] == 0 && $chained_flops > 0}] \
  "$chained_flops scan flops on [llength $chains] chains[expr {[llength $unchained] ? ", [llength $unchained] on none: [lrange $unchained 0 9]" : ""}]"

puts "check_floorplan $level: $::checks checks, $::failures failed"
if {$::failures} {
  exit 1
}
