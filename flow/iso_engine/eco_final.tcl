# Timing ECO on the routed top, run in the flow variant eco: fill, and the
# timing of the result at sign-off's RC corners

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/eco_common.tcl
load_design 5_6_eco_antennas.odb ../base/5_route.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which rewrites the wires
# that it reads: written after it, top-route-18's ECO result broke Metal2 to
# Metal4 minimum area 9,345 times in sign-off's routing check and Metal2
# width and spacing six times each in DRC.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc

extracted_timing 5_4_eco_after
