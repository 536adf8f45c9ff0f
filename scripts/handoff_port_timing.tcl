# Boundary timing of one level, from its netlist and SPEF or from its Liberty view in a wrapper

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "PORT_TIMING FAIL: $text"
  exit 1
}

set top [setting HANDOFF_TOP]
set verilog [setting HANDOFF_VERILOG]
set libraries [setting HANDOFF_LIBERTY]
set spef [setting HANDOFF_SPEF]
set clocks [setting HANDOFF_CLOCKS]
set driver [setting HANDOFF_DRIVER]
set load [setting HANDOFF_LOAD]
set inputs [setting HANDOFF_INPUTS]
set outputs [setting HANDOFF_OUTPUTS]
set out [setting HANDOFF_OUT]
foreach file [concat $libraries $verilog $spef] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$top eq "" || $out eq "" || $load eq "" || [llength $driver] != 2 || ![llength $clocks] || ![llength $verilog]} {
  stop "HANDOFF_TOP, HANDOFF_VERILOG, HANDOFF_CLOCKS, HANDOFF_DRIVER, HANDOFF_LOAD and HANDOFF_OUT must be set"
}
sta::set_thread_count [setting HANDOFF_THREADS 3]

foreach file $libraries {
  read_liberty $file
}
foreach file $verilog {
  read_verilog $file
}
link_design $top

foreach {name period port} $clocks {
  create_clock -name $name -period $period [get_ports $port]
}

# Propagated in both, as the chip times the block. The timer takes the view's
# clock tree arcs off its data arcs and gives them back as latency only to a
# propagated clock; on an ideal clock the view comes out short by the
# insertion delay.
set_propagated_clock [all_clocks]

# Drivers and loads go in before the SPEF, because the parasitics once
# reduced do not see a load set later
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs -no_clocks]
set_load -pin_load $load [all_outputs]
if {$spef ne ""} {
  read_spef $spef
}

set table [open $out w]
puts $table "port\tcheck\tclock\tedge\tvalue"

proc record {port check clock edge value} {
  puts $::table [format "%s\t%s\t%s\t%s\t%.5f" $port $check $clock $edge [expr {$value * 1e9}]]
}

# Worst path end from or to the port, launched and captured by the clock
proc worst_end {direction edge port clock delay} {
  set ends [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $delay \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    if {[$path_end is_path_delay]} {
      continue
    }
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock ne "" && $end_clock ne ""
        && [get_name $start_clock] eq $clock && [get_name $end_clock] eq $clock} {
      return $path_end
    }
  }
  return ""
}

# Inputs: setup and hold slack with the data at the wrapper's port at the edge
foreach port $inputs {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set path_end [worst_end from $edge $port $clock_name $delay]
        if {$path_end ne ""} {
          record $port $check $clock_name $edge [$path_end slack]
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $port]
  }
}

# Outputs: latest and earliest arrival at the wrapper's port
foreach port $outputs {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_output_delay 0 -clock $clock [get_ports $port]
    foreach edge {rise fall} {
      foreach {check delay} {latest max earliest min} {
        set path_end [worst_end to $edge $port $clock_name $delay]
        if {$path_end ne ""} {
          record $port $check $clock_name $edge [$path_end data_arrival_time]
        }
      }
    }
    unset_output_delay -clock $clock [get_ports $port]
  }
}

close $table
puts "PORT_TIMING DONE $top: [llength $inputs] inputs, [llength $outputs] outputs"
