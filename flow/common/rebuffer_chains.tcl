# Chains of setup-repair buffers
#
# repair_timing can string a dozen single-fanout rebuffer cells on a side
# path and then fail on that path: fourteen sg13g2_buf_1 in a row took 1.5 ns
# from tower_first to the framer's write slot after the tree. Chains of four
# or more are taken out before the next repair.

proc rebuffer_chain_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [rebuffer_driver $input]
    if {$driver ne "" && [string match *rebuffer* [$driver getName]] && [rebuffer_single_load $input] ne ""} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {[set next [rebuffer_single_load [[$current findITerm X] getNet]]] ne ""
           && [string match *rebuffer* [$next getName]]} {
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= 4} {
      lappend found {*}[lmap cell $chain {$cell getName}]
    }
  }
  return $found
}

proc rebuffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc rebuffer_single_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return ""
}

# remove_rebuffer_chains: returns the number of buffers removed
proc remove_rebuffer_chains {} {
  set names [rebuffer_chain_cells]
  if {[llength $names] == 0} {
    return 0
  }
  remove_buffers {*}$names
  puts "rebuffer chains: [llength $names] buffers removed"
  return [llength $names]
}
