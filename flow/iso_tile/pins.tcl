# Tile pins, all on the south edge on Metal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Pins sit on Metal2 tracks, at least four tracks apart.
set ::tile_pin_track 0.48
set track $::tile_pin_track
set slot [expr {4 * $track}]
set middle [expr {round(($core_left + $core_width / 2.0) / $track) * $track}]
set ::tile_pins_taken {}

proc tile_pin {name x} {
  set x [expr {round($x / $::tile_pin_track) * $::tile_pin_track}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
  lappend ::tile_pins_taken $x
}

proc tile_pin_free {x spacing} {
  foreach taken $::tile_pins_taken {
    if {abs($taken - $x) < $spacing - 0.01} {
      return 0
    }
  }
  return 1
}

# Row data
# Column j of the bank word is column j of the tile's logic, so its eight bits
# spread over the sixteenth of the edge below it.
set column_width [expr {$core_width / 16.0}]
for {set column 0} {$column < 16} {incr column} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set x [expr {$core_left + ($column + ($bit + 0.5) / 8.0) * $column_width}]
    tile_pin "row_data\[[expr {8 * $column + $bit}]\]" $x
  }
}

# Scan chain ends
# Each chain rises through one quarter of the tile and returns through the
# next, so its ends sit below those quarters. scan_out[0] and scan_in[1] meet
# near the middle, where the top joins them.
foreach {name fraction} {scan_in[0] 0.125 scan_out[0] 0.46 scan_in[1] 0.54 scan_out[1] 0.875} {
  set x [expr {$core_left + $fraction * $core_width}]
  while {![tile_pin_free $x $slot]} {
    set x [expr {$x + $track}]
  }
  tile_pin $name $x
}

# Clock, control, settings and the kept list
# clk takes the middle. The inputs fan out to the west of it and the kept list
# to the east, each in the next free slot between the row data pins.
tile_pin clk $middle

set west [list rst_n row_valid row_first scan_en test_mode]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west "cfg_threshold\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend west "cfg_ratio\[$bit\]"
}
set east [list best_valid]
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend east "best_et\[[expr {12 * $entry + $bit}]\]"
  }
  lappend east "best_iso\[$entry\]"
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend east "best_eta\[[expr {4 * $entry + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend east "best_phi\[[expr {4 * $entry + $bit}]\]"
  }
}

foreach side {west east} step [list [expr {-$track}] $track] {
  set x $middle
  foreach name [set $side] {
    while {![tile_pin_free $x $slot]} {
      set x [expr {$x + $step}]
    }
    tile_pin $name $x
  }
}
