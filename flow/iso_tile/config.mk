# iso_tile ORFS configuration

# Read only as the DESIGN_CONFIG of an ORFS run, not where the root Makefile
# includes it with the other .mk files.
ifeq ($(abspath $(DESIGN_CONFIG)),$(abspath $(lastword $(MAKEFILE_LIST))))
include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk
TILE_FLOW := $(PROJECT_ROOT)/flow/iso_tile

export DESIGN_NAME = iso_tile
export DESIGN_NICKNAME = iso_tile

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/iso_tile.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/iso_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7140
export SYNTH_HIERARCHICAL = 0

# Floorplan
# CORE_UTILIZATION and CORE_ASPECT_RATIO size the first floorplan, and
# floorplan.tcl sizes it again from the same figures once the ABC buffers are
# gone and the scan flops are in.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 4.8
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = Metal4

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/place.tcl

# Clock tree, routing and finishing
include $(TILE_FLOW)/backend.mk
endif
