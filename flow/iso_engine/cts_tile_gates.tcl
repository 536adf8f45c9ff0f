# Tile clock gates at the tiles' clock pins, sourced as PRE_CTS_TCL
#
# Placed by the logic that enables them, the tile clock gates stood in the
# spine, and each sg13g2_slgcp_1 drove the 0.45 mm wire to its tile's clock
# pin alone: 163 fF, 1.03 ns of slew and 0.85 ns through the gate on tile 0,
# which put flops inside the tiles at 5.92 ns (top-route-9). Each gate now
# stands beside its tile's clock pin with a buffer after it, so that the
# tree carries the clock to the gate and the tile's pin sees a sharp edge.

set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

for {set tile 0} {$tile < 6} {incr tile} {
  set tile_inst [$block findInst u_tile_$tile]
  set clock_pin [$tile_inst findITerm clk]
  set gate [$block findInst u_gate_tile_$tile/u_cell]
  if {$gate eq "NULL"} {
    error "tile clock gate u_gate_tile_$tile/u_cell not found"
  }
  set gated_net [$clock_pin getNet]
  if {[[[$gate findITerm GCLK] getNet] getName] ne [$gated_net getName]} {
    error "u_gate_tile_$tile does not drive the clock pin of u_tile_$tile"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Buffer between the gate and the tile's clock pin
  set buffer [odb::dbInst_create $block $buffer_master u_gate_tile_$tile/pin_buffer]
  set pin_net [odb::dbNet_create $block u_gate_tile_$tile/pin_clk]
  $pin_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $pin_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $pin_net

  # Both one row below the tile's south edge, the gate to the buffer's west
  set row_y [expr {[[$tile_inst getBBox] yMin] - 2 * $row_height}]
  $buffer setLocation [expr {$pin_x - 2000}] $row_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$pin_x - 12000}] $row_y
  $gate setPlacementStatus PLACED
  puts "Tile clock: u_gate_tile_$tile and its buffer placed at the clock pin of u_tile_$tile"
}
global_connect
detailed_placement
check_placement -verbose
