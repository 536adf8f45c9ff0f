# iso_tile settings from the clock tree to the GDS, included from config.mk

ifneq ($(DESIGN_CONFIG),)
# Clock tree
# IHP's Liberty holds every net to a fanout of 8, the clock nets too, so the
# register clusters take at most 8 sinks. The tree builder takes the clock
# gates for macro sinks and groups them in fours by default. Groups of 8
# within 100 um, and a trunk buffer every 150 um, took about 0.2 ns off the
# insertion delay at the slow corner. At 200 um the first buffer of one gated
# net drove 16 loads. CTS_ARGS replaces the stock flags, so all of them are
# given here.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers $(CTS_BUF_DISTANCE)

# Repair on the built tree
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The stock repair is skipped, and cts_repair.tcl
# reads the SDC again before it repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/iso_tile.sdc
export POST_CTS_TCL = $(COMMON_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05

# Setup is repaired with a margin at the tree and at global route, because
# the extracted wires of the final layout read up to 0.1 ns slower than the
# global-route estimate on the longest window sums.
export SETUP_SLACK_MARGIN = 0.15

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/groute.tcl

# Fill
# Decap cells break the Metal1 rule M1.b of this kit, so the rows get plain
# fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
endif
