# Antenna diodes at the macros' edges, sourced by place_repair.tcl

# The tile's abstract has no antenna values, and an SRAM's own wire behind a
# pin takes up to 41% of the ratio, which the router's repair does not always
# leave room for. So each macro input and each gate that a macro output drives
# gets a diode beside it, and placement makes room for them. A macro input
# that another macro drives has its own diode.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {block master net x y} {
  set name "macro_antenna_$::diode_count"
  incr ::diode_count
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Clock pins are left to the tree
set clock_pins {clk A_CLK A_BIST_CLK}

# An input's diode goes 4 um out from the pin's edge, past the 2 um keep-out
set edge_gap 4000

foreach macro [$block getInsts] {
  set master_name [[$macro getMaster] getName]
  if {$master_name ne "iso_tile" && ![string match RM_IHPSG13_1P_* $master_name]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $clock_pins} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $edge_gap}]
      } else {
        set y [expr {[$box yMax] + $edge_gap}]
      }
      add_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[$load getInst] isBlock] || ![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "macro antenna diodes: $::diode_count"
