# Top level flow targets, run in build/iso_engine
TOP_WORK = $(BUILD)/iso_engine
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/iso_engine/base
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/iso_engine/config.mk WORK_HOME=$(TOP_WORK)
TOP_HOOKS = $(ROOT)/flow/iso_engine

# Stage inputs. Each stage starts from the database that the one before it
# saved, and is redone when one of its own inputs is newer.
TOP_SYNTH_INPUTS = $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*.svh) $(ROOT)/constraints/iso_engine.sdc \
  $(TOP_HOOKS)/config.mk $(ROOT)/flow/common/platform.mk
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_HOOKS)/, geometry.tcl floorplan.tcl macro_place.tcl \
  regions.tcl units.tcl tapcell.tcl pdn.tcl scan_swap.tcl) $(ROOT)/flow/common/scan.tcl
TOP_PLACE_INPUTS = $(TOP_HOOKS)/pins.tcl $(TOP_HOOKS)/scan_stitch.tcl $(TOP_HOOKS)/units.tcl

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_INPUTS)
	$(TOP_FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_INPUTS)
	$(TOP_FLOW_MAKE) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_INPUTS)
	$(TOP_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_HOOKS)/unit_buffers.tcl $(TOP_HOOKS)/units.tcl
	$(TOP_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Global route of the placed design, for the overflow that sizes the spine
# and the channels
$(TOP_RESULTS)/3_groute.odb: $(TOP_RESULTS)/3_place.odb $(TOP_HOOKS)/groute.tcl $(TOP_HOOKS)/overflow.tcl
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/groute.tcl RUN_LOG_NAME_STEM=3_groute

$(TOP_WORK)/iso_engine_placed.png: $(TOP_RESULTS)/3_place.odb $(TOP_HOOKS)/picture.tcl $(TOP_HOOKS)/picture.py
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/picture.tcl RUN_LOG_NAME_STEM=3_picture

.PHONY: top-synth top-floorplan top-gpl top-place top-groute top-picture
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-groute: $(TOP_RESULTS)/3_groute.odb
top-picture: $(TOP_WORK)/iso_engine_placed.png
