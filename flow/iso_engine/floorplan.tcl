# Square die from the units and the spine

source $::env(TOP_FLOW)/geometry.tcl

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / $microns}]
    set row_height [expr {[$found getHeight] / $microns}]
  }
}

# The core's corners lie on the site and row grid, so that its rows fill it
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {ceil($::core_side / $site_width) * $site_width}]
set core_height [expr {ceil($::core_side / $row_height) * $row_height}]
set die_side [expr {max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y)}]
set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Tile %.2f x %.2f um, SRAM %.2f x %.2f um" $::tile_width $::tile_height $::sram_width $::sram_height]
puts [format "Core %.2f x %.2f um, die %.2f um square" $core_width $core_height $die_side]
