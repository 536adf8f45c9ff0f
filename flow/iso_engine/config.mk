# Top level: six hardened tiles, twelve SRAMs and the spine logic

# Read only as the DESIGN_CONFIG of an ORFS run, not where the root Makefile
# includes it with the other .mk files
ifeq ($(abspath $(DESIGN_CONFIG)),$(abspath $(lastword $(MAKEFILE_LIST))))
include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk
export TOP_FLOW = $(PROJECT_ROOT)/flow/iso_engine

# Design
export DESIGN_NAME = iso_engine
export DESIGN_NICKNAME = iso_engine

# The tile's own RTL stays out: the tile is read from its Liberty alone
TOP_RTL = merge_order_pkg iso_engine tower_framer bank_sequencer bank sram_64x64 candidate_merge list_merge \
  reg_port reg_block bist_sequencer reset_sync sync_2ff clock_gate
export VERILOG_FILES ?= $(foreach module,$(TOP_RTL),$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/iso_engine.sdc

# Hardened tile and SRAM views, at both corners. The tile is a black box
# from its Liberty in synthesis.
export SRAM_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TILE_VIEWS ?= $(PROJECT_ROOT)/views/iso_tile
TILE_GDS ?= $(PROJECT_ROOT)/build/iso_tile/views/iso_tile.gds
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MACRO).lef $(TILE_VIEWS)/iso_tile.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib $(TILE_VIEWS)/iso_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib $(TILE_VIEWS)/iso_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib $(TILE_VIEWS)/iso_tile_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MACRO).gds $(TILE_GDS)

# Synthesis keeps the module hierarchy in the cell names, so that the
# floorplan can hold the spine's logic between the columns
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The SDC sets its period through a variable, which the flow's
# own search for the period does not read.
export ABC_CLOCK_PERIOD_IN_PS = 7140

# The top's clock gates are instantiated in the RTL at the root and beside the
# port registers, so none are inferred
export SYNTH_CANONICALIZE_TCL =

# Floorplan: the die is derived from the tile and SRAM outlines, the channel
# heights and the spine width, which are set from global-route overflow
export READ_CHANNEL_HEIGHT = 110
export BANK_CHANNEL_HEIGHT = 85
export SPINE_WIDTH = 350
export CORE_MARGIN = 25
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Scan: the top's own flops are swapped before the power grid and stitched
# after global placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/unit_buffers.tcl
# At 0.60 global placement packed the merge into clumps in the spine's middle
# (0.27 signal pins per um2 in its densest 50 um bins), where detailed routing
# stalled on Metal2. At 0.50 the merge fills the whole spine (0.11).
export PLACE_DENSITY = 0.50
# Even so, global placement packed 50 um bins of the merge's ranking stage to
# 76 to 85% of cell area and 0.20 signal pins per um2, and detailed routing
# did not converge there (top-route-10). Two sites of padding a side in
# global placement and one in every legalisation keep the cells apart.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Capacitance per layer for the estimates from global route on, fitted to the
# nominal extraction of the routed top-route-19 by make top-layer-rc-fit
# (scripts/layer_rc_fit.py: extracted wire capacitance against routed length
# by layer, least squares over 37,059 signal nets, R2 0.98). The kit's figure
# for Metal5 (0.0857 fF/um) is less than half of what the top's Metal5 buses
# extract, so global route saw +0.13 ns of slack on a memory-test path that
# sign-off timed at -2.04 ns; with these figures the same global route reads
# -2.08 ns there. Placement and the clock tree read set_wire_rc and keep the
# kit's average figures.
export LAYER_RC_CAPACITANCE = Metal2 1.666E-04 Metal3 1.988E-04 Metal4 1.848E-04 Metal5 1.994E-04

# Routing
# Signals route on Metal2 to Metal5. TopMetal1 and TopMetal2 carry the grid
# alone, as the specification's routing limit (top layer Metal5) requires.
# From top-route-13 to release-1.0 signals also routed on both top metals,
# which took the first global route from -7.55 to -0.91 ns, and release-1.0's
# sign-off failed its routing check with 799 nets above Metal5.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(TOP_FLOW)/backend.mk
endif
