# Tile scan chains, stitched by location after global placement

# Chain 0 takes the western half of the flops and chain 1 the eastern half.
source $::env(COMMON_FLOW)/scan.tcl
set flops [scan_flops]
set half [expr {[llength $flops] / 2}]
scan_stitch_chain [lrange $flops 0 [expr {$half - 1}]] {scan_in[0]} {scan_out[0]}
scan_stitch_chain [lrange $flops $half end] {scan_in[1]} {scan_out[1]}

# Supplies of the port and scan buffers
global_connect
