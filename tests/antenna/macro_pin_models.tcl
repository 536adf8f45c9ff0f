# Test of the route antenna stage's macro pin models (macro_pins_strict and
# macro_pins_lef, flow/iso_engine/eco_common.tcl)
#
# One SRAM input pin joined by a Metal4 run of RUN um to a diode. With the
# abstract's gate area, a 150 um run is under the ratio wherever the diode
# joins; with half the ratio left to the SRAM's own wire, it is over the
# ratio when the diode joins only at Metal5, and under it when the diode
# joins at Metal4. Set back to the LEF's, the models read as loaded again.
# With BREAK=models the loaded models differ from the LEF's before the stage
# starts, and macro_pins_strict must stop.
#
# Environment: FLOW_DIR (flow/iso_engine), PLATFORM_DIR, SRAM_LEF, REPORTS_DIR,
# JOIN (4 or 5), RUN (um), EXPECT (number of nets over the ratio while the
# pins are judged strictly), BREAK (empty or models)

set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $tech_lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
set ::env(ADDITIONAL_LEFS) $::env(SRAM_LEF)
set ::env(MACRO_PIN_OWN_SHARE) 0.5
source $::env(FLOW_DIR)/eco_common.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::new_Rect 0 0 2000000 2000000]

# Stacked vias of the test: a 0.19 um cut with 0.4 um pads
proc layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}
foreach {bottom cut top} {Metal1 Via1 Metal2 Metal2 Via2 Metal3 Metal3 Via3 Metal4 Metal4 Via4 Metal5} {
  set via [odb::dbTechVia_create $tech test_$cut]
  odb::dbBox_create $via [layer $bottom] -200 -200 200 200
  odb::dbBox_create $via [layer $cut] -95 -95 95 95
  odb::dbBox_create $via [layer $top] -200 -200 200 200
}
proc via {level} {
  return [[ord::get_db_tech] findVia test_Via$level]
}

proc place {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set sram [place RM_IHPSG13_1P_64x64_c2_bm_bist sram 100000 100000]
set diode [place sg13g2_antennanp diode 200000 100000]
set net [odb::dbNet_create $block n]
set pin [$sram findITerm {A_DIN[0]}]
set diode_pin [$diode findITerm A]
$pin connect $net
$diode_pin connect $net

proc centre {iterm} {
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [string index [[$shape getTechLayer] getName] end]]
}
lassign [centre $pin] pin_x pin_y pin_level
lassign [centre $diode_pin] diode_x diode_y diode_level
if {$pin_level != 2 || $diode_level != 1} {
  error "test: the SRAM pin is on Metal$pin_level and the diode's on Metal$diode_level, expected Metal2 and Metal1"
}

# Pin, up to Metal4, the run, up to the joining layer, across to the diode and down
set join $::env(JOIN)
set run_y [expr {$pin_y + round($::env(RUN) * 1000)}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [layer Metal2] ROUTED
$encoder addPoint $pin_x $pin_y
$encoder addITerm $pin
$encoder addTechVia [via 2]
$encoder addTechVia [via 3]
$encoder addPoint $pin_x $run_y
for {set level 4} {$level < $join} {incr level} {
  $encoder addTechVia [via $level]
}
$encoder addPoint $diode_x $run_y
$encoder addPoint $diode_x $diode_y
for {set level $join} {$level > 1} {incr level -1} {
  $encoder addTechVia [via [expr {$level - 1}]]
}
$encoder addITerm $diode_pin
$encoder end

set loaded [check_antennas]
if {$loaded != 0} {
  error "test: $loaded nets over the ratio on the abstract's models, expected none"
}
if {$::env(BREAK) eq "models"} {
  macro_pin_models 2.0
}
macro_pins_strict
set strict [check_antennas]
macro_pins_lef
set lef [check_antennas]
puts "nets over the ratio: $loaded loaded, $strict judged strictly, $lef on the LEF's models again"
if {$strict != $::env(EXPECT) || $lef != 0} {
  error "test: expected $::env(EXPECT) nets over the ratio judged strictly and none on the LEF's models"
}
puts "MACRO_PIN_MODELS PASS"
