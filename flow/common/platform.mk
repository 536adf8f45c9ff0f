# ORFS settings shared by every level, included from each level's config.mk

# The root Makefile includes every .mk under flow/, this one too. Outside an
# ORFS run (no DESIGN_CONFIG) it sets nothing, so that no recipe inherits it.
ifneq ($(DESIGN_CONFIG),)
export COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(COMMON_FLOW)/../..)

# Kit and corners
export PLATFORM = ihp-sg13g2
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Estimated parasitics at sign-off's RC corners, see set_rc.tcl
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/set_rc.tcl

# Synthesis
# Cells are mapped against the slow corner, where the targets hold.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl

# The area script maps for delay on this kit, and the buffers that ABC adds are
# taken out again at the floorplan, where the resizer buffers from placement.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Clock gates are inferred from register enables, see clock_gating.tcl
export SYNTH_CANONICALIZE_TCL = $(COMMON_FLOW)/clock_gating.tcl
export CLOCK_GATE_MIN_FLOPS ?= 8

# Floorplan
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl

# Placement
# Global placement runs without timing weights. Each level repairs setup once
# the cells are placed.
export GPL_TIMING_DRIVEN = 0

# Run control
export NUM_CORES = 8
export OR_SEED = 1
endif
