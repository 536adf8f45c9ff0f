# Scan flop swap and chain stitching on the OpenROAD database

# scan_swap_flops SCAN_EN ?TEST_MODE?: every sg13g2_dfrbp* becomes its sdfrbp* twin with SCE on SCAN_EN, and clock gates get SCAN_EN or TEST_MODE.
proc scan_swap_flops {scan_enable_port {test_mode_port ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> variant]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_s$variant] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }

  # Clock gate test enable
  # Gates instantiated in the RTL already take theirs, so only gates with a
  # tied test enable are rewired, and the OR of scan_en and test_mode is
  # built only when one exists.
  set tied_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [scan_is_tied [[$inst findITerm SCE] getNet]]} {
      lappend tied_gates $inst
    }
  }
  set gate_enable $scan_enable
  if {$test_mode_port ne "" && [llength $tied_gates] > 0} {
    set gate_enable [odb::dbNet_create $block clock_gate_test_enable]
    set either [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] clock_gate_test_enable_or]
    [$either findITerm A] connect $scan_enable
    [$either findITerm B] connect [[$block findBTerm $test_mode_port] getNet]
    [$either findITerm X] connect $gate_enable
  }
  foreach inst $tied_gates {
    set test_enable [$inst findITerm SCE]
    scan_untie $test_enable
    $test_enable connect $gate_enable
  }
  set gates [llength $tied_gates]
  puts "scan: $swapped flops swapped to scan flops, $gates clock gates on the test enable"
}

# scan_is_tied NET: true when NET is missing or driven by a tie cell.
proc scan_is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# scan_untie ITERM_OR_BTERM: disconnects a pin from its tie net and removes the tie cell once it drives nothing.
proc scan_untie {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return
  }
  $pin disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# scan_flops: every scan flop of the block, sorted by x.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $flops] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# scan_pin_x PORT: x of the port's pin in database units.
proc scan_pin_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# scan_order FLOPS SCAN_IN: FLOPS split into two legs at the median x; the leg nearer the SCAN_IN pin runs north, the other south, each in bands that alternate in x.
proc scan_order {flops scan_in_port} {
  set band [expr {4 * [[[lindex $flops 0] getMaster] getHeight]}]
  set half [expr {[llength $flops] / 2}]
  set legs [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
  set split [lindex [[lindex $flops $half] getLocation] 0]
  if {[scan_pin_x $scan_in_port] > $split} {
    set legs [lreverse $legs]
  }

  set order {}
  foreach leg $legs direction {north south} {
    set keyed {}
    foreach inst $leg {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      if {$direction eq "south"} {
        set row [expr {-$row}]
      }
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# scan_port_buffer PORT INNER: a buffer between PORT and net INNER, placed at the pin.
proc scan_port_buffer {port inner} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set name [string map {[ _ ] ""} $port]_scan_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set outer [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    foreach iterm [$outer getITerms] {
      set driver [$iterm getInst]
      if {![regexp {^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName]]} {
        error "scan: $port is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  }

  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# scan_stitch_chain FLOPS SCAN_IN SCAN_OUT: links FLOPS in scan_order from port SCAN_IN to port SCAN_OUT through SCD and Q.
proc scan_stitch_chain {flops scan_in_port scan_out_port} {
  set block [ord::get_db_block]
  set previous [odb::dbNet_create $block [string map {[ _ ] ""} $scan_in_port]_scan]
  scan_port_buffer $scan_in_port $previous

  set order [scan_order $flops $scan_in_port]
  foreach inst $order {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  scan_port_buffer $scan_out_port $previous
  puts "scan: chain $scan_in_port to $scan_out_port through [llength $order] flops"
}
