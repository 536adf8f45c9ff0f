# Tile floorplan: scan flops, then the outline from the cell area

source $::env(COMMON_FLOW)/scan.tcl
scan_swap_flops scan_en test_mode

# Outline
# The die is a 1:2 rectangle with its long edge horizontal. The core keeps a
# margin of whole sites and rows inside it and holds the cells at the
# starting utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

set site_width 0.48
set row_height 3.78
set margin_x 4.8
set margin_y 3.78
set aspect $::env(CORE_ASPECT_RATIO)

# (width - 2 margin_x) (aspect width - 2 margin_y) = core area
set b [expr {2.0 * $margin_y + 2.0 * $aspect * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {round(($aspect * $die_width - 2.0 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
