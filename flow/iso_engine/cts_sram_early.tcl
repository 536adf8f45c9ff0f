# Early SRAM clock pins, late port registers, then the common repair, sourced as POST_CTS_TCL
#
# The plan clocks the macros about 0.4 ns ahead of the flops around them,
# which gives the read path time and covers the macros' large input hold
# (about 0.6 to 1.1 ns at the slow corner). The tree builder balances the
# SRAMs to the flops instead: it hangs a chain of delay buffers
# (delaybuf_*) between each bank's clock net and each macro's clock pins,
# about 0.9 ns at the slow corner, and left the macros 0.2 ns after the row
# register that writes them. Hold on their data pins then missed by up to
# 0.86 ns on global-route parasitics, and hold repair after global route ran
# for most of an hour.
#
# Each chain is taken out here: the macro's clock pins move to the net that
# feeds the chain's first buffer, and the chain's buffers and inner nets are
# deleted. The repair that follows sees the early clock.

set block [ord::get_db_block]

# Driving instance of a net, or NULL
proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set removed 0
set macros 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set tail [[$inst findITerm A_CLK] getNet]
  # Walk up the single-fanout delay buffers
  set chain {}
  set nets {}
  set net $tail
  while {1} {
    set driver [sram_clock_driver $net]
    if {$driver eq "NULL" || ![string match *delaybuf_* [$driver getName]]} {
      break
    }
    if {$net ne $tail && [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $driver
    lappend nets $net
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set head $net
  # Loads of the chain's last net (the macro's clock pins) join the head net
  foreach iterm [$tail getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $head
    }
  }
  foreach buffer $chain {
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach inner $nets {
    odb::dbNet_destroy $inner
  }
  incr macros
  puts "SRAM clock: [$inst getName] on [$head getName], [llength $chain] delay buffers removed"
}
puts "SRAM clock: $removed delay buffers removed before $macros macros"
# With each bank's clock gate and its buffer at the centre of the bank's
# loads, the tree hung no chain before the macros (top-route-11): the
# arrivals below show where they stand.

# Clock nets kept on one side of the SRAM rows
source $::env(TOP_FLOW)/cts_leaf_rows.tcl

# Late clocks for early port registers
source $::env(TOP_FLOW)/cts_port_skew.tcl

source $::env(COMMON_FLOW)/cts_repair.tcl

# Rebuffer chains that the repair left, then the repair again
source $::env(COMMON_FLOW)/rebuffer_chains.tcl
if {[remove_rebuffer_chains] > 0} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Clock arrival at each macro against the flops of its bank, slow corner
estimate_parasitics -placement
set clock_pins [get_pins -hierarchical */CLK]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set bank [lindex [split [$inst getName] /] 0]
  set flops {}
  set sum 0.0
  foreach pin $clock_pins {
    if {[string match $bank/* [get_full_name $pin]]} {
      lappend flops $pin
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
  }
  puts [format "SRAM clock: %s at %.3f ns, the flops of %s at %.3f ns on average" [$inst getName] \
    [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] $bank \
    [expr {[llength $flops] ? $sum / [llength $flops] : 0.0}]]
}
