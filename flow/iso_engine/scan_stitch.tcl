# Scan chains of the top, stitched by location after global placement

source $::env(COMMON_FLOW)/scan.tcl
set block [ord::get_db_block]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
}

# South to north in bands of four rows that alternate in x. A synchroniser's
# first stage is moved off the end, since a chain must not end on one.
proc northward {flops} {
  set band [expr {4 * [[[lindex $flops 0] getMaster] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [string match *stage_first* [[lindex $order $index] getName]]} {
    incr index -1
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Links FLOPS through SCD and Q after net PREVIOUS and returns the last Q net
proc link_chain {flops previous} {
  if {![llength $flops]} {
    return $previous
  }
  foreach inst [northward $flops] {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# Chains never mix clocks: chain 0 holds the sc_clk flops, chains 1 to 6 the
# clk flops, each in front of one tile's two chains
set clk_flops {}
set sc_clk_flops {}
foreach inst [scan_flops] {
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "sc_clk"} {
    lappend sc_clk_flops $inst
  } elseif {$port eq "clk"} {
    lappend clk_flops $inst
  } else {
    utl::error FLW 905 "Scan flop [$inst getName] is clocked from neither clock port"
  }
}

# Each clk chain takes the flops of its unit's channels and the spine flops
# beside that unit, so that it enters the unit's channels once. It runs from
# its scan_in pin up the spine and through the unit to the tile's scan input.
source $::env(TOP_FLOW)/units.tcl
set middle [[$block getCoreArea] xCenter]
set chains {}
foreach inst $clk_flops {
  lassign [$inst getLocation] x y
  set zone [unit_zone $x $y]
  if {$zone eq "spine"} {
    set column [expr {$x < $middle ? "left" : "right"}]
    dict for {unit parts} $::units {
      if {[dict get $parts column] eq $column && $y >= [dict get $parts bank_bottom] && $y <= [[dict get $parts tile] yMax]} {
        set zone $unit
      }
    }
  }
  dict lappend chains [lindex $zone 0] $inst
}
dict for {unit flops} $chains {
  set spine_flops {}
  set unit_flops {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {[unit_zone $x $y] eq "spine"} {
      lappend spine_flops $inst
    } else {
      lappend unit_flops $inst
    }
  }
  set chain [expr {$unit + 1}]
  set tile_input [[$block findInst u_tile_$unit] findITerm {scan_in[0]}]
  set chain_input [$tile_input getNet]
  $tile_input disconnect
  set last [link_chain $spine_flops $chain_input]
  $tile_input connect [link_chain $unit_flops $last]
  puts "scan: chain $chain through [llength $spine_flops] spine and [llength $unit_flops] unit flops into u_tile_$unit"
}

# sc_clk chain, from its port to its port
set chain_input [odb::dbNet_create $block scan_in0_scan]
scan_port_buffer {scan_in[0]} $chain_input
scan_port_buffer {scan_out[0]} [link_chain $sc_clk_flops $chain_input]
puts "scan: chain 0 through [llength $sc_clk_flops] flops"
