# Copy of the placed tile with cfg_ratio[0] moved to the west edge, for the failing run of check_floorplan

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin [lindex [[$block findBTerm {cfg_ratio[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set depth [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $depth}] [expr {$y + $width}]
write_db $::env(CHECK_BAD_DB)
