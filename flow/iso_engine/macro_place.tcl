# Tiles and SRAMs at the unit positions

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_right [expr {[$core xMax] / $microns}]
set core_top [expr {[$core yMax] / $microns}]
set core_bottom [expr {[$core yMin] / $microns}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $microns}]
set row_height [expr {[$site getHeight] / $microns}]

# Units share the core's height, and the bank channels take what is left
set unit_height [expr {($core_top - $core_bottom) / 3.0}]
set bank_channel [expr {$unit_height - $::tile_height - $::read_channel - 2 * $::sram_height - $::sram_gap}]
set spine_width [expr {$core_right - $core_left - 2 * $::column_width}]
puts [format "Unit %.2f um tall: read channel %.2f, bank channel %.2f, spine %.2f um" \
  $unit_height $::read_channel $bank_channel $spine_width]

# Heights are snapped down to the rows, so that the channels keep whole rows
proc row_snap {y} {
  upvar core_bottom bottom row_height height
  return [expr {$bottom + floor(($y - $bottom) / $height) * $height}]
}

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  if {$master eq "iso_tile"} {
    if {![regexp {u_tile_([0-5])$} $name -> unit]} {
      utl::error FLW 902 "Tile instance $name has no unit number"
    }
    set kind tile
  } elseif {$master eq $::env(SRAM_MACRO)} {
    if {![regexp {u_bank_([0-5])[./]u_sram_(lo|hi)[./]u_macro$} $name -> unit kind]} {
      utl::error FLW 903 "SRAM instance $name is not in a bank"
    }
  } else {
    continue
  }

  set column [dict get $::unit_column $unit]
  set unit_top [expr {$core_top - [dict get $::unit_row $unit] * $unit_height}]
  set tile_bottom [row_snap [expr {$unit_top - $::tile_height}]]
  set lo_bottom [row_snap [expr {$tile_bottom - $::read_channel - $::sram_height}]]
  set hi_bottom [expr {$lo_bottom - $::sram_gap - $::sram_height}]

  # The tile fills the column. The SRAMs stand against the die's outer edge,
  # which leaves the gap on the spine side for the hi read data.
  if {$kind eq "tile"} {
    set width $::tile_width
    set y $tile_bottom
    set orientation R0
  } else {
    set width $::sram_width
    set y [expr {$kind eq "lo" ? $lo_bottom : $hi_bottom}]
    # lo is flipped so that its pins face the read channel, hi keeps its pins
    # toward the bank channel
    set orientation [expr {$kind eq "lo" ? "MX" : "R0"}]
  }
  if {$column eq "left"} {
    set x $core_left
  } else {
    set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  incr placed
}

if {$placed != 18} {
  utl::error FLW 904 "Placed $placed of 18 tiles and SRAMs"
}
