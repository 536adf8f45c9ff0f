# Top global-route capacity, sourced as PRE_GLOBAL_ROUTE_TCL

source $::env(TOP_FLOW)/groute_layers.tcl
