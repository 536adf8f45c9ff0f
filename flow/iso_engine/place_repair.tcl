# Setup repair of the placed top, with the clock still ideal, and the macros' antenna diodes
#
# Hold waits for the tree. The paths file lists the worst endpoints with
# their logic depth, for reading the causes of what is left.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
# Legalisation keeps the flow's cell padding (padding.tcl)
source $::env(TOP_FLOW)/padding.tcl
set_flow_padding

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(COMMON_FLOW)/rebuffer_chains.tcl
if {[remove_rebuffer_chains] > 0} {
  repair_timing -setup -repair_tns 100
}

# The macros' antenna diodes go into free row space beside their pins and
# gates (macro_antennas.tcl), and the setup repair runs again on what they
# changed. The repair's new cells behind a macro output get theirs after it.
# Each repair's cells are legalised before the diodes go in, so that no
# legalisation moves a cell away from its diode after it.
source $::env(TOP_FLOW)/macro_antennas.tcl
detailed_placement
place_macro_diodes
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
place_macro_diodes
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_setup.rpt
# The flow connects the supplies of the cells that it adds only from the
# tree stage on, so the placed database gets them here for the CI checks.
global_connect
orfs_write_db $::env(RESULTS_DIR)/3_place.odb

# One line per endpoint: slack, logic cells, buffers, cell and wire delay
set paths [open $::env(REPORTS_DIR)/3_place_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set logic 0
  set buffers 0
  set cell 0.0
  set wire 0.0
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $arrival - $previous_arrival}]
      set cells [get_cells -quiet -of_objects $pin]
      if {$cells ne "" && [regexp {buf|inv} [get_property $cells ref_name]]} {
        incr buffers
      } else {
        incr logic
      }
    } else {
      set wire [expr {$wire + $arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
  }
  puts $paths [format "PATH %7.2f logic %2d buffers %2d cell %5.2f wire %5.2f arrival %5.2f | %s -> %s" \
    [get_property $path slack] $logic $buffers $cell $wire $previous_arrival \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths

