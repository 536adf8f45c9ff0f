# Delay cells before the early port registers, sourced from cts_sram_early.tcl
#
# The tree builder balances each gated clock net on its own, so the small
# trees under a clock gate end ahead of the large ones beside them. On the
# built tree the merge's final and compare flops arrived about 0.6 ns before
# the mean clock arrival at the slow corner, and the bank command flops (nine
# behind each command gate) 0.15 to 0.4 ns before it. Sign-off holds every
# register on a port path within 0.5 ns of that mean, and release-1.0 failed
# on the chain 5 scan head (u_merge/final_list) and the bank command flops.
#
# On each leaf net, the port registers that arrive more than early_limit
# ahead of the mean get a delay cell of their own, the smallest that brings
# them within the limit. Their neighbours on the leaf keep the tree's
# arrival. Between the built tree and sign-off, routing moved these flops by
# up to 0.14 ns in release-1.0, so the limit is kept well inside sign-off's.

set early_limit 0.2
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers on port paths
# scan_en and test_mode are held by case analysis in every sign-off mode,
# so the flops that they reach are no port registers there.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# Clock arrival at every flop, by clock
# The late arrival stands for the flop's: with the slow and the fast corner
# loaded, the timer reports the slow corner's.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict set arrivals [get_property $clock full_name] $pin [get_property $pin arrival_max_rise]
  }
}

# Early port registers, by leaf net
set early {}
set means {}
dict for {clock flops} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
  dict set means $clock $mean
  set latest -1e9
  dict for {pin arrival} $flops {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set latest [expr {max($latest, $arrival - $mean)}]
    if {$arrival < $mean - $early_limit} {
      dict lappend early [get_nets -of_objects $pin] [list $clock $pin]
    }
  }
  puts [format "Port skew: mean clock arrival of %s %.3f ns, latest port register %+.3f ns" \
    $clock $mean $latest]
}

# Delay cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inserted 0
dict for {leaf entries} $early {
  set mean [dict get $means [lindex $entries 0 0]]
  set pins [lmap entry $entries {lindex $entry 1}]
  set before [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] \
    [expr {$sum_y / [llength $pins] / double($dbu)}]]

  foreach cell $delay_cells {
    if {$cell eq [lindex $delay_cells 0]} {
      set buffer [insert_buffer -net $leaf -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name port_skew_delay -net_name port_skew_clk]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    } else {
      replace_cell $buffer $cell
    }
    estimate_parasitics -placement
    set after [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$after >= $mean - $early_limit} {
      break
    }
  }
  puts [format "Port skew: %s (%s) before %d port registers on %s, %+.3f to %+.3f ns" \
    [get_full_name $buffer] $cell [llength $pins] [get_full_name $leaf] \
    [expr {$before - $mean}] [expr {$after - $mean}]]
  incr inserted
}
puts "Port skew: $inserted delay cells"
