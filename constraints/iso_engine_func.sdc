# Functional mode of the top level
set constraint_mode func
source [file join [file dirname [info script]] iso_engine.sdc]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk sc_clk}]

# Scan shift and test mode are off in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
