# Top global-route capacity and antenna diodes, sourced as PRE_GLOBAL_ROUTE_TCL

source $::env(TOP_FLOW)/groute_layers.tcl

source $::env(TOP_FLOW)/tile_antennas.tcl
