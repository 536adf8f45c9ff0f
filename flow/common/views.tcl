# Timing view and abstract of a finished level, for the one corner loaded
#
# Each corner reads its own parasitics: the maximum RC corner at slow, the
# minimum at fast and the nominal extraction at typical, as sign-off times
# them. Written from the nominal SPEF at every corner, the top's slow view
# gave its clk outputs 130 to 260 ps too early.

source $::env(SCRIPTS_DIR)/load.tcl

# Final SDC without its driving cells
# The views load a copy of the SDC without set_driving_cell, because
# write_timing_model puts the driving cell's delay into every input arc and a
# chip timer adds its own driver again. OpenSTA cannot remove a driving cell
# once read.
set final_sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set view_sdc [open $::env(RESULTS_DIR)/6_final_views.sdc w]
foreach line [split [read -nonewline $final_sdc] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $view_sdc $line
  }
}
close $final_sdc
close $view_sdc
load_design 6_final.odb 6_final_views.sdc

set corner $::env(CORNERS)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
