# Tile global-route capacity, sourced as PRE_GLOBAL_ROUTE_TCL

# Crowding Metal2 slows the detailed router most. With no signal routing on
# Metal5, Metal3 and Metal4 keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
