# Antenna diodes at the tiles' edges, sourced as PRE_GLOBAL_ROUTE_TCL

# The tile's abstract has no antenna values, so a net that crosses its edge
# can break the antenna rule in the GDS while the router's own check passes.
# Each tile input and each gate that a tile output drives gets a diode beside
# it, and placement makes room for them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {block master net x y} {
  set name "tile_antenna_$::diode_count"
  incr ::diode_count
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "iso_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    # The clock pin is left to the tree
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master $net $x [expr {$y - 4000}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $tile || ![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "tile antenna diodes: $::diode_count"

global_connect
detailed_placement
check_placement -verbose
