# Global-route overflow by floorplan region: the channels, the SRAM rows and
# the gap beside them in each unit, the tiles, and the spine by unit row
source $::env(TOP_FLOW)/units.tcl
set microns [expr {double([$block getDbUnitsPerMicron])}]
set regions {}
dict for {unit parts} $::units {
  set tile [dict get $parts tile]
  set lo [dict get $parts lo]
  set hi [dict get $parts hi]
  lappend regions "tile $unit" [list [$tile xMin] [$tile yMin] [$tile xMax] [$tile yMax]]
  lappend regions "read channel $unit" [list [$tile xMin] [$lo yMax] [$tile xMax] [$tile yMin]]
  lappend regions "SRAMs $unit" [list [$lo xMin] [$hi yMin] [$lo xMax] [$lo yMax]]
  if {[dict get $parts column] eq "left"} {
    lappend regions "gap $unit" [list [$lo xMax] [$hi yMin] [$tile xMax] [$lo yMax]]
  } else {
    lappend regions "gap $unit" [list [$tile xMin] [$hi yMin] [$lo xMin] [$lo yMax]]
  }
  lappend regions "bank channel $unit" [list [$tile xMin] [dict get $parts bank_bottom] [$tile xMax] [$hi yMin]]
}
set third [expr {([$core yMax] - [$core yMin]) / 3}]
foreach row {north middle south} index {2 1 0} {
  set bottom [expr {[$core yMin] + $index * $third}]
  lappend regions "spine $row" [list $::spine_left $bottom $::spine_right [expr {$bottom + $third}]]
}

set totals {}
set stream [open $::env(REPORTS_DIR)/3_groute_congestion.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {violation type: (\w+)} $line -> direction]} {
    continue
  }
  if {[regexp {overflow:(\d+)} $line -> overflow]} {
    continue
  }
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set x [expr {($x1 + $x2) / 2 * $microns}]
  set y [expr {($y1 + $y2) / 2 * $microns}]
  set where elsewhere
  foreach {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set where $name
      break
    }
  }
  dict incr totals "$where,$direction" $overflow
}
close $stream

set summary [open $::env(REPORTS_DIR)/3_groute_overflow.txt w]
puts $summary [format "%-16s %12s %12s" region horizontal vertical]
foreach name [concat [dict keys $regions] elsewhere] {
  set horizontal [expr {[dict exists $totals "$name,Horizontal"] ? [dict get $totals "$name,Horizontal"] : 0}]
  set vertical [expr {[dict exists $totals "$name,Vertical"] ? [dict get $totals "$name,Vertical"] : 0}]
  if {$horizontal || $vertical} {
    puts $summary [format "%-16s %12d %12d" $name $horizontal $vertical]
  }
}
close $summary

# Channel demand: nets that cross the SRAM's inner edge within each channel
# of a unit, against the horizontal tracks that the channel holds there
set tech [[ord::get_db] getTech]
proc outer_part {x y} {
  dict for {unit parts} $::units {
    set lo [dict get $parts lo]
    set outer [expr {[dict get $parts column] eq "left" ? $x < [$lo xMax] : $x > [$lo xMin]}]
    if {!$outer} {
      continue
    }
    if {$y >= [$lo yMax] - 1000 && $y <= [[dict get $parts tile] yMax]} {
      return "$unit read"
    }
    if {$y <= [[dict get $parts hi] yMin] + 1000 && $y >= [dict get $parts bank_bottom]} {
      return "$unit bank"
    }
    if {$y > [[dict get $parts hi] yMin] && $y < [$lo yMax]} {
      return "$unit sram"
    }
  }
  return ""
}
set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set parts_seen {}
  set elsewhere 0
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set part [outer_part $x $y]
    if {$part eq ""} {
      set elsewhere 1
    } else {
      lappend parts_seen $part
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + 1), [$core xMax] - 1)}]
    set part [outer_part $x [$box yCenter]]
    if {$part eq ""} {
      set elsewhere 1
    } else {
      lappend parts_seen $part
    }
  }
  set parts_seen [lsort -unique $parts_seen]
  if {[llength $parts_seen] > 1 || ([llength $parts_seen] == 1 && $elsewhere)} {
    foreach part $parts_seen {
      dict incr demand $part
    }
  }
}

set summary [open $::env(REPORTS_DIR)/3_groute_overflow.txt a]
puts $summary [format "\n%-16s %8s %8s %8s %8s" channel height nets tracks usage]
foreach unit [lsort [dict keys $::units]] {
  set parts [dict get $::units $unit]
  set spans [list read [list [[dict get $parts lo] yMax] [[dict get $parts tile] yMin]] \
    sram [list [[dict get $parts hi] yMin] [[dict get $parts lo] yMax]] \
    bank [list [dict get $parts bank_bottom] [[dict get $parts hi] yMin]]]
  foreach {part span} $spans {
    lassign $span bottom top
    set tracks 0
    # Over the SRAMs only Metal5 runs
    set layers [expr {$part eq "sram" ? "Metal5" : "Metal3 Metal5"}]
    foreach layer $layers {
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      foreach y [$grid getGridY] {
        if {$y > $bottom && $y < $top} {
          incr tracks
        }
      }
    }
    set nets [expr {[dict exists $demand "$unit $part"] ? [dict get $demand "$unit $part"] : 0}]
    puts $summary [format "%-16s %8.1f %8d %8d %7.0f%%" "$part $unit" [expr {($top - $bottom) / $microns}] \
      $nets $tracks [expr {100.0 * $nets / max($tracks, 1)}]]
  }
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/3_groute_overflow.txt]
