# Clock gates beside what they clock, and a repeated root, sourced as PRE_CTS_TCL
#
# Placed by the logic that enables them, the clock gates stood in the spine.
# Each sg13g2_slgcp_1 then drove a long wire alone:
# - a tile gate drove the 0.45 mm wire to its tile's clock pin: 163 fF,
#   1.03 ns of slew and 0.85 ns through the gate on tile 0, which put flops
#   inside the tiles at 5.92 ns (top-route-9);
# - a bank gate drove the 0.2 mm wire to the root of its bank's tree in the
#   channel: 79 fF, 0.50 ns of slew and 1.42 ns through the gate on bank 1 at
#   global route, which clocked bank 1's SRAMs 0.46 ns after the framer's
#   rows that they capture and missed hold by 0.64 ns (top-route-10).
# Each gate now stands beside what it clocks, with an sg13g2_buf_8 after it:
# a tile's gate one row below the tile's clock pin, every other gate at the
# centre of its loads. The tree then carries the clock to the gate, and the
# gate sees one short wire.
#
# The clock port's net ran 1.3 mm from the pin on the south edge to the root
# buffer at the die's centre unbuffered, 0.43 pF, and took 1.1 ns at the slow
# corner on the global route's estimate (top-route-10). A chain of
# sg13g2_buf_16 now repeats it every 250 um up the spine.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]

# Tile gates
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
  puts "Clock gate: u_gate_tile_$tile and its buffer placed at the clock pin of u_tile_$tile"
}

# Every other clock gate, the innermost first, so that a gate that clocks
# other gates is placed at their new places
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set outer {}
set inner {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_gate_tile_* [$inst getName]]} {
    continue
  }
  set clocks_gate 0
  foreach iterm [gate_loads $inst] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set clocks_gate 1
    }
  }
  if {$clocks_gate} {
    lappend outer $inst
  } else {
    lappend inner $inst
  }
}
set core [$block getCoreArea]
foreach gate [concat $inner $outer] {
  set loads [gate_loads $gate]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  if {$count == 0} {
    error "clock gate [$gate getName] has no loads"
  }
  set x [expr {min(max($sum_x / $count, [$core xMin] + 20000), [$core xMax] - 20000)}]
  set y [expr {min(max($sum_y / $count, [$core yMin] + 4 * $row_height), [$core yMax] - 4 * $row_height)}]
  set gated_net [[$gate findITerm GCLK] getNet]
  set name [regsub {/u_cell$} [$gate getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master $name/gclk_buffer]
  set gate_net [odb::dbNet_create $block $name/gclk_gate]
  $gate_net setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $gated_net
  $gate setLocation [expr {$x - 10000}] $y
  $gate setPlacementStatus PLACED
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock gate: %s and its buffer placed at the centre of its %d loads (%.1f, %.1f)" \
    $name $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Repeaters on the clock port's net, from the pin to the die's centre
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set stages [expr {max(1, int(ceil(($centre_y - $pin_y) / (250.0 * $dbu))))}]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads $iterm
}
set net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set repeater [odb::dbInst_create $block $repeater_master clk_root_repeater_$stage]
  set next [odb::dbNet_create $block clk_root_$stage]
  $next setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $next
  set y [expr {max([$core yMin] + 2 * $row_height, $pin_y + $stage * 250 * $dbu)}]
  $repeater setLocation [expr {$pin_x + 4000}] $y
  $repeater setPlacementStatus PLACED
  set net $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "Clock root: $stages repeaters from the clk pin up the spine"

global_connect
# Legalisation keeps the flow's cell padding (padding.tcl)
source $::env(TOP_FLOW)/padding.tcl
set_flow_padding
detailed_placement
check_placement -verbose
