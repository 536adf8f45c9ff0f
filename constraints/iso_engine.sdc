# Tower isolation engine, top level: clocks, ports and exceptions of every mode

# The flow reads this file alone and leaves scan_en and test_mode free, so
# that it closes both modes at once. Each sign-off mode names itself first and
# adds its case analysis.
if {![info exists constraint_mode]} {
  set constraint_mode flow
}
set clk_period 7.14
set sc_clk_period 25.0
if {$constraint_mode eq "shift"} {
  set clk_period 50.0
  set sc_clk_period 50.0
}

# Main clock
create_clock -name clk -period $clk_period [get_ports clk]

# Slow-control clock
create_clock -name sc_clk -period $sc_clk_period [get_ports sc_clk]

# Uncertainty
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The clock ports get their driving cell in the sign-off modes only, because
# the timing views of the top would otherwise count it into every arc.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set sc_clk_arrival [at_mean_arrival sc_clk]

# Tower bus
set tower_inputs [get_ports {tower_valid tower_first tower_data[*]}]
set_input_delay {*}$clk_arrival -max 2.9 $tower_inputs
set_input_delay {*}$clk_arrival -min 0.0 $tower_inputs

# Candidate output
set cand_outputs [get_ports {cand_valid cand_first cand_et[*] cand_iso cand_eta[*] cand_phi[*]}]
set_output_delay {*}$clk_arrival -max 3.2 $cand_outputs
set_output_delay {*}$clk_arrival -min 0.0 $cand_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$sc_clk_arrival -max 12.5 $reg_inputs
set_input_delay {*}$sc_clk_arrival -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$sc_clk_arrival -max 12.5 $reg_outputs
set_output_delay {*}$sc_clk_arrival -min 0.0 $reg_outputs

# Scan chains: chain 0 holds the sc_clk flops, chains 1 to 6 the clk flops
set_input_delay {*}$sc_clk_arrival -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}$sc_clk_arrival -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$sc_clk_arrival -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$sc_clk_arrival -min 0.0 [get_ports {scan_out[0]}]
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max 2.0 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 2.0 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_scan_outputs

# Test controls reach flops of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 2.0 $test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_inputs
set_input_delay {*}$sc_clk_arrival -max 2.0 -add_delay $test_inputs
set_input_delay {*}$sc_clk_arrival -min 0.0 -add_delay $test_inputs

# Static test controls in the flow
# test_mode is a strap and scan_en changes only in shift, where the clocks run at 50 ns. Sign-off
# holds both by case analysis in each mode and times the shift paths at their own period, so the
# flow times no path from test_mode and only the hold of paths from scan_en.
if {$constraint_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# Resets
# The reset pins are asynchronous, so their delays count from the pin.
# Counted from the clock at the port registers (about 4 ns on the built
# tree), the top's clock latency entered the launch while the bound below
# ignores it at the capture (top-route-9: -0.26 ns at the tiles' reset pins
# and -1.86 ns flat, in shift).
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock sc_clk 0.0 [get_ports sc_rst_n]

# The reset pins are asserted asynchronously and released through reset_sync
# in their own domain, so their paths keep only a bound on the delay and no
# removal check.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n sc_rst_n}]
set_false_path -hold -from [get_ports {rst_n sc_rst_n}]

# clk and sc_clk are asynchronous. Every crossing is a level through sync_2ff
# or data that is held stable and qualified by such a level, so each path is
# bounded to one clk period and has no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks sc_clk] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sc_clk]
