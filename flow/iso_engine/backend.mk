# iso_engine settings from the clock tree to the GDS, included from config.mk

ifneq ($(DESIGN_CONFIG),)
# Clock tree
# Leaf clusters hold 8 sinks, IHP's fanout limit. The trunk runs about
# 1.2 mm from the south edge to the root, with a buffer every 150 um. The
# tiles and SRAMs are macro sinks and the tree allows for the tile's own
# insertion delay from its Liberty view. Only the root and trunk get the
# wide-spacing rule: with it on every level, the leaf nets along the SRAM rows
# overflowed global route.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr root_only

# Repair on the built tree
# The tree builder delays the SRAMs' clock pins to the flops' arrival;
# cts_sram_early.tcl takes those delay chains out, so that the macros are
# clocked early, as planned. cts_port_skew.tcl then puts a delay cell before
# each group of port registers that the small gated trees clock more than
# 0.2 ns ahead of the mean clock arrival. The port delays count from that
# mean, which exists only once the tree is built, so cts_repair.tcl then
# reads the SDC again before it repairs setup and hold at both corners.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/iso_engine.sdc
export POST_CTS_TCL = $(TOP_FLOW)/cts_sram_early.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.1

# Global route
# Layer capacities for the SRAM rows. The macros' own diodes go in at
# placement (macro_antennas.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_groute.tcl
# Up to two more timing repairs after an incremental route that loses setup
export GRT_REPAIR_ROUNDS = 2
# The diodes go on every net within 30% of the antenna ratio: with none, 252
# nets were over it after detailed routing (release-1), and each round of the
# detailed router's own repair took about an hour at this size.
export GRT_ANTENNA_MARGIN = 30

# Detailed routing
# The router's own antenna rounds are left out. Each round drops diodes under
# the finished wires and routes round them again: on the top a round took
# over an hour and stood at 75 violations after twelve passes (release-1),
# and release-1.0 came out of global route with 212 nets over the ratio.
# The antenna rounds on the routed nets come after the route cleanup
# (route_antennas.tcl).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router stops after 17 passes, the last of them its first pass on
# stubborn tiles, and cleanup rounds (route_cleanup.tcl) route the nets that
# its report still names. On top-route-23 the 83 violations left at pass 13
# stood through the two passes after it, at about eight minutes a pass.
export DETAILED_ROUTE_END_ITERATION = 17
# Each cleanup round's routing stops after 10 passes: after reading the
# routed database back the router first finds some hundred faults of its own
# wires, which it clears in about four passes.
export ROUTE_CLEANUP_END_ITERATION = 10
# Antenna rounds on the cleaned-up route (route_antennas.tcl): a diode beside
# each pin and gate over the ratio, among them the macros' pins whose diode
# the route joins above the wire over the ratio, and the changed nets routed
# again, at most three rounds.
export ROUTE_ANTENNA_ROUNDS = 3
# The share of the antenna ratio that a macro input pin leaves to the
# macro's own wire in those rounds (macro_pins_strict, eco_common.tcl). The
# wire inside an SRAM behind a pin took 41% of the ratio that the strict
# antenna check measured on the GDS at bank 0's lower SRAM A_ADDR[1] (Top
# closure, Diodes at the macro pins); half leaves room for pins with more
# wire inside.
export MACRO_PIN_OWN_SHARE = 0.5

# Timing ECO on the routed database (eco_repair.tcl and the stages after it,
# in the flow variant eco)
# Setup gets a small margin for the difference between the flow's extraction
# and sign-off's; hold gets the margin that the tile needed at sign-off.
# Slew gets a margin of 20%, so the repair buffers the nets over 2.0 ns. With
# 60% (every net over 1.0 ns) it changed 5,608 nets of top-route-18's routed
# top, and the router stood at 19,339 violations after six passes among the
# kept wires.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
# The ECO's routing stops after 30 passes: on top-route-18 the 18 shorts left
# after eleven passes were still there after 64. Cleanup rounds follow for
# the nets that the router's report still names.
export ECO_ROUTE_END_ITERATION = 30
export ECO_CLEANUP_ROUNDS = 2

# Fill
# Decap cells break the Metal1 rule M1.b of this kit, so the rows get plain
# fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
endif
