# Antenna diodes at the macros' edges: place_macro_diodes, called by
# place_repair.tcl after the placement's setup repair and again after the
# repair that follows the diodes, and by global_route_final.tcl after the
# last electrical repair
#
# The tile's abstract has no antenna values, and the SRAM's abstract leaves
# out the SRAM's own wire behind each input pin, so the router's antenna
# repair does not see every gate behind a macro pin. Each macro input and
# each gate that a macro output drives gets a diode beside it here, and the
# route antenna rounds (route_antennas.tcl) judge the SRAM pins with their
# own wire counted. A macro input that another macro drives has its own
# diode.
#
# Each call adds a diode only where the net has none within DIODE_REACH of
# the pin or gate, so the cells that the tree's and the global route's
# repairs add or move behind a macro pin get theirs at the next call, and a
# pin whose net a buffer has split gets one on its new net. A diode goes to
# the free row space nearest to its spot, clear of the other cells and their
# detailed-placement padding, so that legalisation moves no other cell. The
# diode keeps no padding of its own (padding.tcl).

# Diodes within this many um of a pin or gate count as its own (the floorplan
# check asks for one within 75 um)
set ::diode_reach 50.0
# Clock pins are left to the tree
set ::diode_clock_pins {clk A_CLK A_BIST_CLK}
# An input's diode goes 4 um out from the pin's edge, past the 2 um keep-out
set ::diode_edge_gap 4000

# Free row space: for each row's y, its segments and the cells on it, each
# widened by the detailed placement's padding
proc diode_space_init {block} {
  set ::diode_rows {}
  set ::diode_orient {}
  set ::diode_taken {}
  set site [[lindex [$block getRows] 0] getSite]
  set ::diode_site [$site getWidth]
  set ::diode_row_height [$site getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::diode_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::diode_orient [$box yMin] [$row getOrient]
  }
  set cell_pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $::diode_site}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    # A diode keeps no padding of its own (padding.tcl)
    set pad [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" ? 0 : $cell_pad}]
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::diode_row_height} {
      dict lappend ::diode_taken $y [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
  dict for {y spans} $::diode_taken {
    dict set ::diode_taken $y [lsort -integer -index 0 $spans]
  }
}

# The free spot of WIDTH nearest to (X, Y) within REACH (dbu), as {x y}, or
# {} if there is none
proc diode_free_spot {x y width reach} {
  set best {}
  set best_gap $reach
  # Rows nearest first
  set rows {}
  dict for {row_y segments} $::diode_rows {
    set dy [expr {abs($row_y + $::diode_row_height / 2 - $y)}]
    if {$dy < $reach} {
      lappend rows [list $dy $row_y]
    }
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row dy row_y
    if {$dy >= $best_gap} {
      break
    }
    set segments [dict get $::diode_rows $row_y]
    set taken [expr {[dict exists $::diode_taken $row_y] ? [dict get $::diode_taken $row_y] : {}}]
    foreach segment $segments {
      lassign $segment left right
      if {$right < $x - $best_gap || $left > $x + $best_gap} {
        continue
      }
      # The gaps between the segment's cells
      set start $left
      foreach span [concat $taken [list [list $right $right]]] {
        lassign $span span_left span_right
        if {$span_right <= $start} {
          continue
        }
        set end [expr {min($span_left, $right)}]
        if {$end - $start >= $width} {
          # Nearest site-aligned place in the gap
          set want [expr {min(max($x - $width / 2, $start), $end - $width)}]
          set site_x [expr {$left + (($want - $left + $::diode_site - 1) / $::diode_site) * $::diode_site}]
          if {$site_x + $width > $end} {
            set site_x [expr {$site_x - $::diode_site}]
          }
          if {$site_x >= $start} {
            set gap [expr {abs($site_x + $width / 2 - $x) + $dy}]
            if {$gap < $best_gap} {
              set best_gap $gap
              set best [list $site_x $row_y]
            }
          }
        }
        set start [expr {max($start, $span_right)}]
        if {$start >= $right} {
          break
        }
      }
    }
  }
  return $best
}

# A diode, which keeps no padding of its own (padding.tcl), in the free spot
# nearest to (X, Y)
proc diode_add {block master net x y} {
  set pad 0
  set padded [expr {[$master getWidth] + 2 * $pad}]
  set spot [diode_free_spot $x $y $padded 200000]
  if {$spot eq ""} {
    error "macro antennas: no free row space within 200 um of ($x, $y) for the diode of [$net getName]"
  }
  lassign $spot padded_x row_y
  set site_x [expr {$padded_x + $pad}]
  set width [$master getWidth]
  while {[$block findInst "macro_antenna_$::diode_count"] ne "NULL"} {
    incr ::diode_count
  }
  set diode [odb::dbInst_create $block $master "macro_antenna_$::diode_count"]
  incr ::diode_count
  $diode setOrient [dict get $::diode_orient $row_y]
  $diode setLocation $site_x $row_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  if {![dict exists $::diode_taken $row_y]} {
    dict set ::diode_taken $row_y {}
  }
  dict set ::diode_taken $row_y [lsort -integer -index 0 \
    [concat [dict get $::diode_taken $row_y] [list [list $padded_x [expr {$padded_x + $padded}]]]]]
  incr ::diode_added
  set ::diode_moved [expr {$::diode_moved + abs($site_x + $width / 2 - $x) + abs($row_y + $::diode_row_height / 2 - $y)}]
  return [list [expr {$site_x + $width / 2}] [expr {$row_y + $::diode_row_height / 2}]]
}

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {round($::diode_reach * [$block getDbUnitsPerMicron])}]
  set ::diode_count 0
  set ::diode_added 0
  set ::diode_moved 0
  diode_space_init $block
  set places 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $::diode_clock_pins} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set points [list [list $x $y]]
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set y [expr {[$box yMin] - $::diode_edge_gap}]
        } else {
          set y [expr {[$box yMax] + $::diode_edge_gap}]
        }
        lappend targets [list $x $y $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock] || ![$load isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          set load_box [$inst getBBox]
          set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
          set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
          lappend targets [list $x $y $x $y]
        }
      }
      if {[llength $targets] == 0} {
        continue
      }
      set diodes {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          set diode_box [[$other getInst] getBBox]
          lappend diodes [list [expr {([$diode_box xMin] + [$diode_box xMax]) / 2}] \
            [expr {([$diode_box yMin] + [$diode_box yMax]) / 2}]]
        }
      }
      # A pin's place is measured from the pin and its diode goes 4 um out;
      # a gate's are both its centre
      foreach target $targets {
        lassign $target x y spot_x spot_y
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
        }
        incr places
        set covered 0
        foreach diode $diodes {
          lassign $diode diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend diodes [diode_add $block $master $net $spot_x $spot_y]
        }
      }
    }
  }
  puts [format "macro antenna diodes: %d pins and gates, %d diodes added, %.1f um from their spots in all" \
    $places $::diode_added [expr {double($::diode_moved) / [$block getDbUnitsPerMicron]}]]
}
