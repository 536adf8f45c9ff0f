# Flat timing of one mode at one corner, with the tiles linked from their own netlists

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting FLAT_LEVEL iso_engine]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow_1p08V_125C]
set out [setting FLAT_OUT .]
set tolerance 0
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "FLAT_TIMING PROBLEM: $text"
}

proc figure {name value} {
  puts $::figures "$name $value"
  puts "FIGURE $name $value"
}

proc stop {} {
  close $::figures
  if {[llength $::problems]} {
    puts "FLAT_TIMING FAIL $::level $::mode $::corner ([llength $::problems] problems)"
    exit 1
  }
  puts "FLAT_TIMING PASS $::level $::mode $::corner"
  exit 0
}

proc name {object} {
  sta::get_full_name $object
}

file mkdir $out
set figures [open [file join $out figures.txt] w]
sta::set_thread_count [setting FLAT_THREADS 4]

# Inputs that must exist
set needed [concat [setting FLAT_LIBERTY] [setting FLAT_NETLISTS] [setting FLAT_SDC]]
foreach file $needed {
  if {![file readable $file]} {
    problem "missing file $file"
  }
}
if {![llength $needed] || [llength $problems]} {
  stop
}

# Liberty of the corner
foreach file [setting FLAT_LIBERTY] {
  read_liberty $file
}

# Netlists, the top's first
foreach file [setting FLAT_NETLISTS] {
  read_verilog $file
}
link_design -no_black_boxes $level

# Every leaf must have a timing view. A hardened block is linked from its
# netlist, so one left as a black box is a link error as well.
set blind {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend blind "[name $instance] ([[$instance cell] name])"
  }
}
if {[llength $blind]} {
  problem "[llength $blind] instances without Liberty, such as [lrange $blind 0 4]"
}

# Hardened tiles linked as hierarchy
set tiles {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "iso_tile"} {
    lappend tiles [name $instance]
  }
}
figure tile_instances [llength $tiles]
if {$level eq "iso_engine" && ![llength $tiles]} {
  problem "no iso_tile instance is linked as hierarchy"
}

# Parasitics
# The top's SPEF covers its own nets and the tile's SPEF is read once for
# each instance under its path. Every file is read before the first timing
# query. A net that crosses a tile port is reduced once from both files, and
# a file read after timing leaves the other side's driver with its old model.
# They are read before the constraints, so that the mean clock arrival which
# sets the port budgets sees the wires, and once more after them, because a
# set_load after that search would not reach the reduced models either.
set top_spef [setting FLAT_TOP_SPEF]
set tile_spef [setting FLAT_TILE_SPEF]
set spef_reads {}
if {$level eq "iso_engine"} {
  if {$top_spef eq "" || ![file readable $top_spef]} {
    problem "missing SPEF of the top ($top_spef)"
  } else {
    lappend spef_reads [list {} $top_spef]
  }
  foreach tile $tiles {
    if {$tile_spef eq "" || ![file readable $tile_spef]} {
      problem "missing SPEF of $tile ($tile_spef)"
    } else {
      lappend spef_reads [list $tile $tile_spef]
    }
  }
} elseif {$tile_spef eq "" || ![file readable $tile_spef]} {
  problem "missing SPEF of the tile ($tile_spef)"
} else {
  lappend spef_reads [list {} $tile_spef]
}

proc read_parasitics {} {
  foreach read $::spef_reads {
    lassign $read path file
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics

# Constraints of the mode
# The clock period can be tightened, for a run that must fail. The tile's
# SDC keeps a period that is set before it.
set clock_tree_built 1
set period [setting FLAT_CLOCK_PERIOD]
if {$period ne ""} {
  set clk_period $period
}

# The SDC counts the port budgets from the mean clock arrival at the level's
# own registers, and the sign-off leaves the tiles and SRAMs out of that mean
# as macros. Their clock pins are held at 0 while the SDC is read. Linked flat,
# the tiles' flops pulled the mean 45 ps earlier at the fast corner on
# release-1.0 and moved the input budgets onto a tile flop's clock.
set macro_clocks {}
foreach tile $tiles {
  set pin [get_pins -quiet $tile/clk]
  if {$pin eq ""} {
    problem "$tile has no clk pin to hold while the SDC is read"
  }
  lappend macro_clocks {*}$pin
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [[$pin instance] liberty_cell] is_memory]} {
    lappend macro_clocks $pin
  }
}
if {[llength $macro_clocks]} {
  set_case_analysis 0 $macro_clocks
}
foreach file [setting FLAT_SDC] {
  source $file
}
if {[llength $macro_clocks]} {
  unset_case_analysis $macro_clocks
}

# Reference registers of the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
  figure port_reference [string map {, " "} $key]
}

set_cmd_units -time ns -capacitance fF -resistance kohm
if {$period ne "" && abs([get_property [get_clocks clk] period] - $period) > 1e-6} {
  problem "the SDC kept clk at [get_property [get_clocks clk] period] ns against the asked $period ns"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# Annotation
# A driver whose output is left open (the tree's dummy loads) has no net
# and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  problem "cannot read report_parasitic_annotation"
}
set listing [open [file join $out annotation.rpt] w]
puts $listing $annotation
close $listing
set unannotated {}
set open_outputs 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {[[sta::find_pin $driver] net] eq "NULL"} {
    incr open_outputs
  } else {
    lappend unannotated $driver
  }
}
puts "Drivers not fully annotated: [llength $unannotated] (tolerance $tolerance), and $open_outputs open outputs left out"
figure unannotated_drivers [llength $unannotated]
figure unannotated_tolerance $tolerance
if {[llength $unannotated] > $tolerance} {
  problem "[llength $unannotated] drivers are not fully annotated (tolerance $tolerance), such as [lrange $unannotated 0 4]"
}

# Slack
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  figure ${check}_wns_ns [format %.4f $worst]
  figure ${check}_tns_ns [format %.4f $total]
  figure ${check}_violating_endpoints $violating
  if {$worst < 0} {
    problem "$check slack [format %.4f $worst] ns at $violating endpoints"
  }
  set rank 0
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    incr rank
    set from [name [get_property $end startpoint]]
    set to [name [get_property $end endpoint]]
    figure ${check}_path_$rank "[format %.4f [get_property $end slack]] $from -> $to"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > [file join $out $check.rpt]
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained
set listing [open [file join $out unconstrained.rpt] w]
puts $listing $unconstrained_text
close $listing
figure unconstrained_endpoints $unconstrained

# Clock insertion delay
# The late arrival of each flop's active edge from the clk port, through the
# top's tree and the tile's own, with the derates of the SDC.
set limit [setting FLAT_INSERTION_LIMIT]
if {$limit ne ""} {
  set largest {}
  set smallest {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 0] ne "clk"} {
          continue
        }
        set time [sta::time_sta_ui $time]
        if {$side eq "max" && ($largest eq "" || $time > [lindex $largest 0])} {
          set largest [list $time [name $pin]]
        }
        if {$side eq "min" && ($smallest eq "" || $time < [lindex $smallest 0])} {
          set smallest [list $time [name $pin]]
        }
      }
    }
  }
  if {$largest eq ""} {
    problem "clk reaches no flop"
  } else {
    figure insertion_max_ns "[format %.4f [lindex $largest 0]] [lindex $largest 1]"
    figure insertion_min_ns "[format %.4f [lindex $smallest 0]] [lindex $smallest 1]"
    figure insertion_limit_ns $limit
    if {[lindex $largest 0] > $limit} {
      problem "clock insertion delay [format %.4f [lindex $largest 0]] ns at [lindex $largest 1] is over $limit ns"
    }
  }
}

stop
