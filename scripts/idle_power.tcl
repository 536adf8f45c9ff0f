# Power of iso_engine over one activity window at one corner, in OpenSTA
set settings $::env(IDLE_POWER_SETTINGS)
source $settings

# Views at the corner
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design iso_engine

# Clocks, drivers and loads of the functional mode
foreach {port period} $clock_periods {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Parasitics: the top's own, then each tile's at its instance
read_spef $top_spef
set tiles [get_cells -filter "ref_name == iso_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
report_parasitic_annotation -report_unannotated > $report_dir/parasitics.txt

# Drivers left without parasitics: an output on no net is harmless, and a net that leaves a tile
# needs the top's SPEF as well
set unannotated [open $report_dir/parasitics.tsv w]
set report [open $report_dir/parasitics.txt]
foreach line [split [read $report] "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set driver [string trim $line]
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    puts $unannotated "$driver\tport"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    puts $unannotated "$driver\tfloating"
  } elseif {[get_pins -quiet [get_full_name $net]] ne ""} {
    puts $unannotated "$driver\tboundary"
  } else {
    puts $unannotated "$driver\tinternal"
  }
}
close $report
close $unannotated

# Activity of the window
read_saif -scope $saif_scope $saif
report_activity_annotation -report_unannotated > $report_dir/activity.txt

# Where each driver's activity comes from
# A load takes its driver's activity, so the drivers alone tell whether the figure rests on the
# simulation. The ungated clock tree carries the clock's own activity.
set tally [dict create]
set sources [open $report_dir/sources.tsv w]
set drivers [all_inputs]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[$pin is_leaf]} {
    lappend drivers $pin
  }
}
foreach driver $drivers {
  set origin [lindex [get_property $driver activity] 2]
  dict incr tally $origin
  if {$origin ni {saif clock constant}} {
    puts $sources "driver\t[get_full_name $driver]\t$origin"
  }
}
dict for {origin count} $tally {
  puts $sources "count\t$origin\t$count"
}
close $sources

# Power by group, by macro and by tile
report_power > $report_dir/power.txt
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
set scene [sta::cmd_scene]
set results [open $report_dir/power.tsv w]
puts $results "item\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
  puts $results "group/$group\t$internal\t$switching\t$leakage\t$total"
}
foreach macro $macros {
  lassign [sta::instance_power $macro $scene] internal switching leakage total
  puts $results "macro/[get_full_name $macro]\t$internal\t$switching\t$leakage\t$total"
}
foreach tile $tiles {
  lassign [sta::instance_power $tile $scene] internal switching leakage total
  puts $results "tile/[get_full_name $tile]\t$internal\t$switching\t$leakage\t$total"
}
close $results
