# iso_tile constraints common to every mode (also the flow's SDC)

if {![info exists clk_period]} {
  set clk_period 7.14
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The clock port gets its driving cell in the sign-off modes only, because the
# timing views of the tile would otherwise count it into every arc.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Row and settings inputs
# The budget splits the cycle between the top and the tile. row_* and cfg_*
# leave the bank read register in the top and cross about 1 mm of buffered
# wire, so they arrive up to 4.0 ns after the clock.
set row_inputs [get_ports {row_valid row_first row_data[*] cfg_threshold[*] cfg_ratio[*]}]
set_input_delay {*}$outside -max 4.0 $row_inputs
set_input_delay {*}$outside -min 0.0 $row_inputs

# Kept list outputs
# best_* feed the merge input register in the spine of the top, which needs
# them 4.0 ns before its clock edge.
set list_outputs [get_ports {best_valid best_et[*] best_iso[*] best_eta[*] best_phi[*]}]
set_output_delay {*}$outside -max 4.0 $list_outputs
set_output_delay {*}$outside -min 0.0 $list_outputs

# Reset
# rst_n comes from the reset synchroniser of the top and is buffered across it
# like the row bus.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan and test
# Chains run from the top's chain flops to the tile's pins and back, so half
# of the shift cycle goes to the top on each side.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
