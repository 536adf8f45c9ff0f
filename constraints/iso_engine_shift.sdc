# Scan shift mode of the top level: both clocks come from the tester at 20 MHz
set constraint_mode shift
source [file join [file dirname [info script]] iso_engine.sdc]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk sc_clk}]

# Shift with the reset bypass and memory enables of test mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
