# Pins by side: tower bus west, candidates east, the rest south under the spine

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set die_side [expr {[[$block getDieArea] xMax] / $microns}]
set core [$block getCoreArea]
set spine_left [expr {[$core xMin] / $microns + $::column_width}]
set spine_right [expr {[$core xMax] / $microns - $::column_width}]

# The tower bus and the candidates cross the columns in the channels and over
# the SRAM rows, so the edges beside the tiles stay free
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iso_tile"} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box xMin] < [$core xCenter] ? "left" : "right"}]
  lappend excluded -exclude [format "%s:%.2f-%.2f" $side [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]]
}
# The read channels are the busiest, so the tower bus enters beside the SRAM
# rows, over which it runs on Metal5, and in the bank channels
foreach inst [$block getInsts] {
  if {![regexp {u_tile_[0-5]$} [$inst getName]] || [[$inst getBBox] xMin] != [$core xMin]} {
    continue
  }
  set tile_bottom [expr {[[$inst getBBox] yMin] / $microns}]
  lappend excluded -exclude [format "left:%.2f-%.2f" [expr {$tile_bottom - $::read_channel}] $tile_bottom]
}
lappend excluded -exclude top:*
lappend excluded -exclude [format "bottom:0-%.2f" $spine_left]
lappend excluded -exclude [format "bottom:%.2f-%.2f" $spine_right $die_side]
set ::env(PLACE_PINS_ARGS) [concat $excluded [env_var_or_empty PLACE_PINS_ARGS]]

# The tower bus is shared out evenly between the three units of the west
# column, between the bottom of each bank channel and the top of its lo SRAM.
# Left to itself the pin placer crowds it beside the middle unit.
set west_tiles {}
foreach inst [$block getInsts] {
  if {[regexp {u_tile_[0-5]$} [$inst getName]] && [[$inst getBBox] xMin] == [$core xMin]} {
    lappend west_tiles [list [expr {[[$inst getBBox] yMin] / $microns}] [expr {[[$inst getBBox] yMax] / $microns}]]
  }
}
set spans {}
set bottom [expr {[$core yMin] / $microns}]
foreach tile [lsort -real -index 0 $west_tiles] {
  lassign $tile tile_bottom tile_top
  lappend spans [list $bottom [expr {$tile_bottom - $::read_channel}]]
  set bottom $tile_top
}
# tower_valid and tower_first reach every bank's command register in the
# beat's own cycle, so they enter in the middle span, nearest the spine's
# centre.
set tower {}
for {set bit 0} {$bit < 288} {incr bit} {
  lappend tower "tower_data\[$bit\]"
}
set share [expr {int(ceil(([llength $tower] + 2) / 3.0))}]
set tower [linsert $tower $share tower_valid tower_first]
foreach span $spans {
  lassign $span low high
  set_io_pin_constraint -pin_names [get_ports [lrange $tower 0 [expr {$share - 1}]]] \
    -region [format "left:%.2f-%.2f" $low $high]
  set tower [lrange $tower $share end]
}
set_io_pin_constraint -pin_names [get_ports {cand_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n sc_clk sc_rst_n reg_* scan_* test_mode}] -region bottom:*
