# Copies of the placed top with floorplan, pin, macro, diode, supply and scan faults, for the failing runs of the checks

set out $::env(CHECK_BAD_DIR)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Turned SRAM, for the flow check
set sram [$block findInst u_bank_2/u_sram_hi/u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus LOCKED
write_db $out/turned_sram.odb
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED

# Die one row taller
set die [$block getDieArea]
set north [expr {[$die yMax] + 3780}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $north]

# Tower pin on the north edge
set pin [lindex [[$block findBTerm {tower_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set depth [expr {[$box xMax] - [$box xMin]}]
set width [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$north - $depth}] [expr {$x + $width}] $north

# lo macro with its pins facing south
set lo [$block findInst u_bank_0/u_sram_lo/u_macro]
set lo_box [$lo getBBox]
set lo_corner [list [$lo_box xMin] [$lo_box yMin]]
$lo setPlacementStatus PLACED
$lo setOrient R0
$lo setLocation {*}$lo_corner
$lo setPlacementStatus LOCKED

# Cell 1 um above an SRAM
set hi [$block findInst u_bank_1/u_sram_lo/u_macro]
set bank [[$hi getBBox] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    $inst setLocation [expr {[[$hi getBBox] xMin] + 100 * $microns}] [expr {$bank + $microns}]
    break
  }
}

# Read channel of unit 0 without rows
set tile [[$block findInst u_tile_0] getBBox]
set top_sram [[$block findInst u_bank_0/u_sram_lo/u_macro] getBBox]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= [$top_sram yMax] && [$row_box yMax] <= [$tile yMin]
      && [$row_box xMin] < [$tile xMax]} {
    odb::dbRow_destroy $row
  }
}

# VDD pins on TopMetal1 only
foreach bterm [[$block findNet VDD] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# First sc_clk flop of chain 0 moved to clk, and chain 3 cut at its tile
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  set buffer [$iterm getInst]
}
set first ""
foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  error "chain 0 has no first flop behind [$buffer getName]"
}
set clock_pin [$first findITerm CLK]
$clock_pin disconnect
$clock_pin connect $clock_net
[[$block findInst u_tile_2] findITerm {scan_in[0]}] disconnect

# Chain 0 ending on a flop named as a synchroniser's first stage
set output_buffer [lindex [[[$block findBTerm {scan_out[0]}] getNet] getITerms] 0]
foreach iterm [[[[$output_buffer getInst] findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
$last rename [$last getName]_stage_first

# No diode at an SRAM input, and a tile input's diode 100 um away toward the tile's middle
proc pin_diode {block macro pin} {
  set iterm [[$block findInst $macro] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [[$other getInst] getLocation] dx dy
      set gap [expr {hypot($dx - $x, $dy - $y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set diode [$other getInst]
      }
    }
  }
  if {$nearest eq ""} {
    error "no diode on the net of $macro/$pin"
  }
  return $diode
}
odb::dbInst_destroy [pin_diode $block u_bank_3/u_sram_lo/u_macro {A_ADDR[1]}]
set diode [pin_diode $block u_tile_4 scan_en]
set tile_box [[$block findInst u_tile_4] getBBox]
lassign [$diode getLocation] x y
set step [expr {$x < ([$tile_box xMin] + [$tile_box xMax]) / 2 ? 100 * $microns : -100 * $microns}]
$diode setLocation [expr {$x + $step}] $y

write_db $out/floorplan_faults.odb
