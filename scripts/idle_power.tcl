# Standard-cell power of iso_engine over one activity window, in OpenSTA
set settings $::env(IDLE_POWER_SETTINGS)
source $settings

# Views at the power corner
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

# Power by group, and the macros alone so that they can be taken out
report_power > $report_dir/power.txt
set scene [sta::cmd_scene]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
set results [open $report_dir/power.tsv w]
puts $results "item\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} {internal switching leakage total} [sta::design_power $scene] {
  puts $results "group/$group\t$internal\t$switching\t$leakage\t$total"
}
foreach macro $macros {
  lassign [sta::instance_power $macro $scene] internal switching leakage total
  puts $results "macro/[get_full_name $macro]\t$internal\t$switching\t$leakage\t$total"
}
puts $results "count/tiles\t[llength $tiles]\t0\t0\t0"
close $results
