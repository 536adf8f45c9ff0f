# Unit, channel and spine sizes of the top, from the tile and SRAM outlines

set db [ord::get_db]
set microns [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set tile_master [$db findMaster iso_tile]
set sram_master [$db findMaster $::env(SRAM_MACRO)]
if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
  utl::error FLW 901 "The tile or SRAM view is not loaded"
}
set ::tile_width [expr {[$tile_master getWidth] / $microns}]
set ::tile_height [expr {[$tile_master getHeight] / $microns}]
set ::sram_width [expr {[$sram_master getWidth] / $microns}]
set ::sram_height [expr {[$sram_master getHeight] / $microns}]

# A unit is, from north to south, the tile, the read channel, lo, hi and the
# bank channel. Two columns of three units stand either side of the spine.
set ::read_channel $::env(READ_CHANNEL_HEIGHT)
set ::bank_channel $::env(BANK_CHANNEL_HEIGHT)
set ::column_width $::tile_width

# lo and hi are kept apart because the SRAM's NWell and Metal2 reach its
# outline on the edges that would abut
set ::sram_gap 2.0
set unit_height [expr {$::tile_height + $::read_channel + 2 * $::sram_height + $::sram_gap + $::bank_channel}]

# The core is square. Where three units are taller than the columns and the
# narrowest spine are wide, the spine takes up the difference, and the bank
# channels where it is the other way round.
set ::core_side [expr {max(3 * $unit_height, 2 * $::column_width + $::env(SPINE_WIDTH))}]

# Unit positions: the left column holds units 0, 1, 2 from north to south and
# the right column 3, 4, 5 from south to north.
set ::unit_column {0 left 1 left 2 left 3 right 4 right 5 right}
set ::unit_row {0 0 1 1 2 2 3 2 4 1 5 0}
