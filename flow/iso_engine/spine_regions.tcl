# Regions of the spine's units, by their data flow
#
# Spread at the global density, the merge's 11,000 cells covered 1.95 mm of
# the spine and its stage-to-stage nets grew to 0.5 mm, which routing then
# detoured (top-route-9). Each merge stage is held near the stages it talks
# to: the capture registers and pair merge of tiles 2 and 3 across the
# bottom, the ranking and output stages above them, level with the cand_*
# pins, and the capture registers and pair merges of tiles 0 and 1 and of
# tiles 4 and 5 in the left and right 40% of the spine above them, up to the
# core's top edge. Combinational cells belong to the stage whose registers they feed.
#
# The framer and the bank sequencer reach all six bank channels in one cycle
# (tower_first to every command register, the row register to every write
# pin), so the middle of the spine, between the ranking stage and the two
# upper pair merges, is left to them.

# merge_stage REGISTER: the stage of a merge register
proc merge_stage {name} {
  if {[regexp {^u_merge/entry\\?\[(\d+)\\?\]} $name -> bit]} {
    return [lindex {merge_01 merge_01 merge_23 merge_23 merge_45 merge_45} [expr {$bit / 96}]]
  }
  if {[regexp {^u_merge/pair_(01|23|45)\\?\[} $name -> pair]} {
    return merge_$pair
  }
  return merge_rank
}

# Registers seed their stage, and the fan-in of each stage's register inputs
# joins it, up to other registers, clock gates and cells outside the merge
set stage {}
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_merge/* $name] && [[$inst getMaster] isSequential]} {
    dict set stage $name [merge_stage $name]
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set owner [dict get $stage [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {![string match u_merge/* $source_name] || [dict exists $stage $source_name]
          || [[$source getMaster] isSequential] || [string match *u_gate_* $source_name]} {
        continue
      }
      dict set stage $source_name $owner
      lappend queue $source
    }
  }
}

# Members and their cell area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_groups {}
dict for {name owner} $stage {
  dict lappend spine_groups $owner [$block findInst $name]
}
set spine_members {}
set framer_area 0.0
foreach inst [dict get $members spine] {
  set name [$inst getName]
  if {[dict exists $stage $name]} {
    continue
  }
  if {[regexp {^u_(framer|sequencer)/} $name]} {
    set master [$inst getMaster]
    set framer_area [expr {$framer_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[regexp {^u_sequencer/} $name] || ([regexp {^u_framer/} $name] && ![regexp {^u_framer/row_(lower|upper)} $name])} {
    dict lappend spine_groups control $inst
  } else {
    lappend spine_members $inst
  }
}
dict set members spine $spine_members
set cell_area {}
dict for {name insts} $spine_groups {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set cell_area $name $area
}

# Boxes in microns, from the spine's edges and the tiles' read channels. The
# bottom pair merge and the ranking stage get the heights that hold their
# cells at 27% of the area. The placer pads every cell by two sites a side
# (the merge's cells average 7.1 sites), which takes that to about 40%,
# below the placement density: at 32% without padding, global placement
# packed 50 um bins of the ranking stage to 76 to 85% of cell area and 0.20
# signal pins per um2, and detailed routing stalled there on Metal2
# (top-route-10). The band above the ranking stage is left to the framer and
# the sequencer at 35%. Their control logic is held in the
# middle of that band, since left free it followed the register port to the
# spine's bottom edge and took tower_valid 2.4 mm round to bank 5. The row
# registers stay free: held in the band with the rest, they made the placer
# diverge (GPL-0305) under the pull of the tower pins and the bank channels.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set channel_2 [expr {[[dict get $::units 2 lo] yMax] / double($dbu)}]
set left [expr {$::spine_left / double($dbu)}]
set right [expr {$::spine_right / double($dbu)}]
set width [expr {$right - $left}]
set column [expr {0.4 * $width}]
set rank_bottom [expr {$channel_2 + [dict get $cell_area merge_23] / (0.27 * $width)}]
set rank_top [expr {$rank_bottom + [dict get $cell_area merge_rank] / (0.27 * $width)}]
set control_top [expr {$rank_top + $framer_area / (0.35 * $width)}]
set control_height [expr {[dict get $cell_area control] / (0.27 * 0.5 * $width)}]
set control_bottom [expr {($rank_top + $control_top - $control_height) / 2}]
set spine_boxes [dict create \
  control [list [expr {$left + 0.25 * $width}] $control_bottom [expr {$right - 0.25 * $width}] \
    [expr {$control_bottom + $control_height}]] \
  merge_23 [list $left $channel_2 $right $rank_bottom] \
  merge_rank [list $left $rank_bottom $right $rank_top] \
  merge_01 [list $left $control_top [expr {$left + $column}] $core_top] \
  merge_45 [list [expr {$right - $column}] $control_top $right $core_top]]
dict for {name box} $spine_boxes {
  lassign $box x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "Spine region %s: %d cells, %.0f um2 of cells in %.0f um2 (%.2f)" $name \
    [llength [dict get $spine_groups $name]] [dict get $cell_area $name] $box_area \
    [expr {[dict get $cell_area $name] / $box_area}]]
  dict set members $name [dict get $spine_groups $name]
  lappend boxes $name [lmap value $box {expr {round($value * $dbu)}}]
}
