# Top global-route layer capacities, for the flow's global route and the ECO's

# Over the SRAM rows Metal5 is the only free layer below the top metals, and
# it carries the tower bus, the bank nets and the read data that climb beside
# the macros. Metal5 and Metal4 keep most of their tracks, and Metal2, whose
# crowding slows the detailed router most, keeps the stock derate.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
