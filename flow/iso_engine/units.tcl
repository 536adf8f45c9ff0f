# Placed units of the top, read from the tiles and SRAMs, for the hooks that
# work by channel

# ::units holds, for each unit number, its tile, lo and hi boxes, its column
# and the bottom of its bank channel. ::spine_left and ::spine_right bound
# the spine.
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::spine_left [$core xMin]
set ::spine_right [$core xMax]
set ::units {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_tile_([0-5])$} [$inst getName] -> unit]} {
    set box [$inst getBBox]
    dict set ::units $unit tile $box
    if {[$box xMin] == [$core xMin]} {
      set ::spine_left [expr {max($::spine_left, [$box xMax])}]
      dict set ::units $unit column left
    } else {
      set ::spine_right [expr {min($::spine_right, [$box xMin])}]
      dict set ::units $unit column right
    }
  } elseif {[regexp {u_bank_([0-5])[./]u_sram_(lo|hi)[./]u_macro$} [$inst getName] -> unit half]} {
    dict set ::units $unit $half [$inst getBBox]
  }
}

# A bank channel ends at the tile of the unit below it, or at the core's edge
dict for {unit parts} $::units {
  set bottom [$core yMin]
  dict for {other others} $::units {
    set top [[dict get $others tile] yMax]
    if {[dict get $others column] eq [dict get $parts column] && $top <= [[dict get $parts hi] yMin]} {
      set bottom [expr {max($bottom, $top)}]
    }
  }
  dict set ::units $unit bank_bottom $bottom
}

# unit_zone X Y: "spine", or the unit and its part at a point of a column:
# "read" (tile and read channel), "sram" (the SRAM rows and the gap beside
# them) or "bank" (bank channel). SRAM pins count with the channel they face.
proc unit_zone {x y} {
  if {$x >= $::spine_left && $x <= $::spine_right} {
    return spine
  }
  set column [expr {$x < $::spine_left ? "left" : "right"}]
  dict for {unit parts} $::units {
    if {[dict get $parts column] ne $column} {
      continue
    }
    set lo_top [[dict get $parts lo] yMax]
    set hi_bottom [[dict get $parts hi] yMin]
    if {$y >= $lo_top - 1000 && $y <= [[dict get $parts tile] yMax]} {
      return "$unit read"
    }
    if {$y > $hi_bottom + 1000 && $y < $lo_top - 1000} {
      return "$unit sram"
    }
    if {$y <= $hi_bottom + 1000 && $y >= [dict get $parts bank_bottom]} {
      return "$unit bank"
    }
  }
  return spine
}
