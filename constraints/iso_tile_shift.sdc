# iso_tile scan shift mode

set clk_period 50.0

# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] iso_tile.sdc]

# Clock driver
# Sign-off holds the clock port to a driving cell as well. The flow's SDC
# leaves it out, because the timing views written from it would count the
# driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
