# Data for the layer capacitance fit (scripts/layer_rc_fit.py): the extracted
# wire capacitance of every signal net of a routed top, at the kit's nominal
# extraction rules, and the routed wires as DEF for their lengths by layer.
# It reads the routed database (5_route.odb) of the flow variant that it runs
# in; LAYER_RC_OUT names the output stem.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer reads the extraction only through a SPEF
write_spef $::env(LAYER_RC_OUT).spef
read_spef $::env(LAYER_RC_OUT).spef
set scene [sta::find_scene slow]
set out [open $::env(LAYER_RC_OUT).cap w]
set count 0
foreach net [get_nets -hierarchical *] {
  set wire [sta::Net_wire_capacitance $net $scene max]
  puts $out "[get_full_name $net] [format %.3f [expr {$wire * 1e15}]]"
  incr count
}
close $out
if {$count == 0} {
  error "layer_rc_fit: no nets in 5_route.odb"
}
write_def $::env(LAYER_RC_OUT).def
