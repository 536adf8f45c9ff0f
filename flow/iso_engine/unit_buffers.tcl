# A buffer for each unit that a net reaches, at the spine's edge

# Nothing crosses a tile or an SRAM row vertically, so a net between a
# channel and anywhere else has to run along the spine and meet the channel
# at its end. The placer's Steiner trees do not know that and draw their
# trunks straight across the column, which then cannot be routed. Buffers at
# the spine's edge, level with the channels, give the nets that shape before
# the design is repaired.

set block [ord::get_db_block]

# The regions have steered global placement, and legalisation would push
# every other cell out of them
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(TOP_FLOW)/units.tcl

proc pin_location {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

# Channel of a unit part, as the span of heights where it meets the spine
proc channel_span {unit part} {
  set parts [dict get $::units $unit]
  set lo_top [[dict get $parts lo] yMax]
  set hi_bottom [[dict get $parts hi] yMin]
  switch $part {
    read {return [list $lo_top [[dict get $parts tile] yMin]]}
    sram {return [list $hi_bottom $lo_top]}
    bank {return [list [dict get $parts bank_bottom] $hi_bottom]}
  }
}

# edge_x SIDE WIDTH and edge_dy SIDE: the x of the next buffer at the
# spine's edge on SIDE, and its offset in height. The buffers of one side are
# dealt round twelve columns 9 um apart and six heights 10 um apart, because
# stacked in one column they filled the edge to nearly 90% and left Metal2
# there unroutable.
set ::edge_count [dict create left 0 right 0]
proc edge_x {side width} {
  set column [expr {[dict get $::edge_count $side] % 12}]
  if {$side eq "left"} {
    return [expr {$::spine_left + 2000 + $column * 9000}]
  }
  return [expr {$::spine_right - 2000 - $width - $column * 9000}]
}

proc edge_dy {side} {
  set row [expr {[dict get $::edge_count $side] / 12 % 6}]
  dict incr ::edge_count $side
  return [expr {($row - 3) * 10000}]
}

# Port buffers of the tower bus and the candidates stand at the spine's edge,
# level with their pins. Beside the SRAM rows there is no row to hold them,
# and in the channels they would take the tracks that the banks need.
foreach bterm [$block getBTerms] {
  if {![regexp {^(tower|cand)_} [$bterm getName]]} {
    continue
  }
  set y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      continue
    }
    set side [expr {[string match tower_* [$bterm getName]] ? "left" : "right"}]
    set x [edge_x $side [[$buffer getMaster] getWidth]]
    $buffer setLocation $x [expr {$y + [edge_dy $side]}]
  }
}

# spine_buffer NET LOADS UNIT PART Y: a buffer at the spine's edge beside
# the given channel of the unit, at height Y kept inside that channel, which
# drives LOADS from NET; returns the buffer's net
proc spine_buffer {net loads unit part y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set parts [dict get $::units $unit]
  lassign [channel_span $unit $part] bottom top
  set side [dict get $parts column]
  set x [edge_x $side [$master getWidth]]
  set y [expr {$y + [edge_dy $side]}]
  if {$part ne "sram"} {
    set y [expr {max($bottom + 2000, min($top - 6000, $y))}]
  }
  set name "unit_buffer_$::added"
  incr ::added
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $branch
}

# A net driven in a column leaves it through one buffer level with its
# driver's channel, for all loads outside that channel. A net driven in the
# spine enters each channel through a buffer level with that channel, unless
# its driver already stands there.
set ::added 0
set work [$block getNets]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      # Clocks get their tree later, constants a tie cell at each load
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK clk}} {
        set driver ""
        break
      }
      dict lappend groups [unit_zone {*}[pin_location $iterm]] $iterm
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set driver_zone [unit_zone $driver_x $driver_y]

  if {$driver_zone ne "spine"} {
    lassign [channel_span {*}$driver_zone] bottom top
    set leaving {}
    set through_spine 0
    dict for {zone loads} $groups {
      if {$zone eq $driver_zone} {
        continue
      }
      foreach iterm $loads {
        set y [lindex [pin_location $iterm] 1]
        if {$zone ne "spine" || $y < $bottom || $y > $top} {
          set through_spine 1
        }
      }
      lappend leaving {*}$loads
    }
    if {$through_spine} {
      lappend work [spine_buffer $net $leaving {*}$driver_zone $driver_y]
    }
    continue
  }

  dict for {zone loads} $groups {
    if {$zone eq "spine"} {
      continue
    }
    lassign [channel_span {*}$zone] bottom top
    if {$driver_y > $bottom && $driver_y < $top} {
      continue
    }
    set ys {}
    foreach iterm $loads {
      lappend ys [lindex [pin_location $iterm] 1]
    }
    spine_buffer $net $loads {*}$zone [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
puts "unit buffers: $::added"
