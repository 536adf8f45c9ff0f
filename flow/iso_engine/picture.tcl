# Picture of the placed top: the outlines are listed here and drawn by KLayout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set outlines $::env(OBJECTS_DIR)/3_place_outlines.txt
set stream [open $outlines w]
proc box_line {kind box} {
  return [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $stream [box_line die [$block getDieArea]]
puts $stream [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "iso_tile"} {
    set kind tile
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $stream "[box_line $kind [$inst getBBox]] [$inst getName]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $stream [box_line pin [$bpin getBBox]]
  }
}
close $stream

exec klayout -zz -r $::env(TOP_FLOW)/picture.py -rd outlines=$outlines \
  -rd microns=[[$block getTech] getDbUnitsPerMicron] -rd image=$::env(WORK_HOME)/iso_engine_placed.png
