# Clock nets kept on one side of the SRAM rows, sourced from cts_sram_early.tcl
#
# The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a clock
# net with pins on both sides of an SRAM row is routed round the row's end at
# the spine. The tree builder places each bank's tree by geometry and does
# not see the rows: on top-route-18, 124 clock nets crossed a row, 86 of them
# a leaf buffer in the read channel that drove only flops in the bank
# channel, and sign-off measured up to 246 ps of slew at the typical corner
# on 54 register clock pins behind such leaves (limit 150 ps).
#
# 1. A tree buffer whose loads all lie in one zone across a row from it moves
#    to the centre of its loads. This repeats up the tree, so a crossing is
#    left only where a net's loads lie on both sides, and such a net then
#    drives buffers rather than registers.
# 2. A register or macro clock pin across a row from its leaf buffer moves to
#    the nearest leaf of the same tree on its own side that has room under
#    the fanout limit. Where there is none, the pins on that side get a
#    buffer of their own.
# 3. Buffers left without loads are removed.
#
# The moved and new buffers are legalised, with the port-skew delay cells,
# by the detailed placement in cts_repair.tcl, and the repair there sees
# the new arrivals.

source $::env(TOP_FLOW)/units.tcl

# Zones joined only round an SRAM row: different units, or the read and bank
# channels of one unit. The spine meets every channel at its end.
proc leaf_zones_apart {first second} {
  if {$first eq $second || "spine" in [list $first $second]} {
    return 0
  }
  lassign $first first_unit first_part
  lassign $second second_unit second_part
  return [expr {$first_unit ne $second_unit || "sram" ni [list $first_part $second_part]}]
}

proc leaf_zone {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "Clock rows: no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [unit_zone $x $y]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock nets inside the top, each with its driver, as a flat list
proc leaf_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [leaf_driver $net]
    if {$driver ne "NULL"} {
      lappend nets $net $driver
    }
  }
  return $nets
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc leaf_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set fanout_limit 8

# Tree buffers: buffers that drive a clock net inside the top
proc leaf_tree_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    lappend buffers $inst
  }
  return $buffers
}

# Register and macro clock pins
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set sink_pins $iterm 1
      }
    }
  }
}

# 1. Buffers to the side of their loads, up the tree
set moved 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set moves 0
  foreach inst [leaf_tree_buffers $block] {
    set loads [leaf_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] == 0} {
      continue
    }
    set zones [lsort -unique [lmap iterm $loads {leaf_zone $iterm}]]
    set own [leaf_zone [$inst findITerm A]]
    if {[llength $zones] != 1 || ![leaf_zones_apart $own [lindex $zones 0]]} {
      continue
    }
    lassign [leaf_centre $loads] x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    puts [format "Clock rows: %s moved from %s to %s, beside its %d loads" [$inst getName] \
      $own [lindex $zones 0] [llength $loads]]
    incr moves
  }
  incr moved $moves
  if {$moves == 0} {
    break
  }
}

# 2. Clock pins across a row from their leaf
# Leaf nets of each tree, by the tree's root net (clknet_L_N__leaf_ROOT)
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^clknet_[0-9_]+__leaf_(.+)$} [$net getName] -> root]} {
    dict lappend leaves $root $net
  }
}
set reconnected 0
set split 0
foreach {net driver} [leaf_clock_nets $block] {
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set own [leaf_zone $driver]
  set away {}
  foreach iterm [leaf_loads $net] {
    if {[dict exists $sink_pins $iterm]} {
      set zone [leaf_zone $iterm]
      if {[leaf_zones_apart $own $zone]} {
        dict lappend away $zone $iterm
      }
    }
  }
  if {[dict size $away] == 0} {
    continue
  }
  set root ""
  regexp {^clknet_[0-9_]+__leaf_(.+)$} [$net getName] -> root
  dict for {zone pins} $away {
    set left {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      # The nearest leaf of the same tree on this side with room
      set best NULL
      set best_distance 0
      if {$root ne ""} {
        foreach leaf [dict get $leaves $root] {
          set leaf_driver [leaf_driver $leaf]
          if {$leaf eq $net || $leaf_driver eq "NULL" || [llength [leaf_loads $leaf]] >= $fanout_limit
              || [leaf_zone $leaf_driver] ne $zone} {
            continue
          }
          lassign [$leaf_driver getAvgXY] found leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      if {$best eq "NULL"} {
        lappend left $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "Clock rows: %s/%s from %s to %s (%.1f um away) in %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / $dbu}] $zone]
      incr reconnected
    }
    if {[llength $left] == 0} {
      continue
    }
    # A buffer of the driver's size for the pins that found no leaf
    lassign [leaf_centre $left] x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set sta_net [get_nets -of_objects [get_pins [$driver getName]]]
    set net_option [expr {[llength $left] > 1 ? [list -net $sta_net] : {}}]
    set buffer [insert_buffer {*}$net_option -load_pins [lmap iterm $left {get_pins [$iterm getName]}] \
      -buffer_cell [[[$driver getInst] getMaster] getName] -location $location \
      -buffer_name leaf_split -net_name leaf_split_clk]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    puts [format "Clock rows: %s at (%.1f, %.1f) before %d pins in %s from %s" [get_full_name $buffer] \
      {*}$location [llength $left] $zone [$net getName]]
    incr split
  }
}

# 3. Buffers without loads, and their nets
set removed 0
foreach inst [leaf_tree_buffers $block] {
  set net [[$inst findITerm X] getNet]
  if {[llength [leaf_loads $net]] == 0} {
    puts "Clock rows: [$inst getName] removed, without loads"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# What still crosses a row: nets whose driver and a load lie apart
set crossing 0
set crossing_sinks 0
foreach {net driver} [leaf_clock_nets $block] {
  set own [leaf_zone $driver]
  set apart 0
  set sinks 0
  foreach iterm [leaf_loads $net] {
    if {[leaf_zones_apart $own [leaf_zone $iterm]]} {
      set apart 1
      if {[dict exists $sink_pins $iterm]} {
        incr sinks
      }
    }
  }
  if {$apart} {
    incr crossing
    incr crossing_sinks $sinks
    puts "Clock rows: [$net getName] still crosses a row, $sinks clock pins across"
  }
}
puts "Clock rows: $moved buffers moved, $reconnected clock pins to other leaves,\
  $split buffers added, $removed removed; $crossing nets still cross a row, with $crossing_sinks\
  register or macro clock pins across"
