# Placement regions that steer global placement, removed again before
# legalisation (see unit_buffers.tcl)

source $::env(TOP_FLOW)/units.tcl
set block [ord::get_db_block]

# Cells by region: each bank's read register stands in a band of four rows
# along the DOUT pins of its macro, which leaves it about 1 ns of the read
# path, the lo half in the read channel and the hi half in the bank channel.
# Every cell but the banks' is held in the spine, or the merge spreads into
# the channels after the tiles' pins.
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_bank_([0-5])/read_data\\?\[(\d+)\\?\]} $name -> unit bit]} {
    dict lappend members [expr {$bit < 64 ? "read_lo_$unit" : "read_hi_$unit"}] $inst
  } elseif {![string match u_bank_* $name]} {
    dict lappend members spine $inst
  }
}

set core [$block getCoreArea]
set boxes [list spine [list $::spine_left [$core yMin] $::spine_right [$core yMax]]]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {unit parts} $::units {
  set lo [dict get $parts lo]
  set hi [dict get $parts hi]
  lappend boxes read_lo_$unit [list [$lo xMin] [$lo yMax] [$lo xMax] [expr {[$lo yMax] + 2000 + $band}]]
  lappend boxes read_hi_$unit [list [$hi xMin] [expr {[$hi yMin] - 2000 - $band}] [$hi xMax] [$hi yMin]]
}
source $::env(TOP_FLOW)/spine_regions.tcl

foreach {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts "Region $name holds [llength [dict get $members $name]] cells"
}
