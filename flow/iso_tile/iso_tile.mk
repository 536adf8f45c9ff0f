# iso_tile flow targets

FLOW_HOME ?= /opt/orfs/flow
TILE_CONFIG := $(ROOT)/flow/iso_tile/config.mk
TILE_WORK := $(BUILD)/iso_tile
TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/iso_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_VIEWS := $(TILE_WORK)/views

# The tile's ORFS runs start from a clean environment, so that no other
# level's exported settings reach them.
TILE_ORFS = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TERM=xterm TMPDIR=/tmp \
  $${PDK_ROOT:+PDK_ROOT="$$PDK_ROOT"} $${PYTHON_EXE:+PYTHON_EXE="$$PYTHON_EXE"} \
  MAKEFLAGS="$$MAKEFLAGS" FLOW_HOME=$(FLOW_HOME) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)
TILE_OPENROAD = openroad -exit -no_init -threads 8

# Stage inputs
# Each stage is redone when the content of its inputs changes. A stamp holds
# their hashes and the flow settings given on the command line, and is
# rewritten only when they differ, so a file that is touched but not changed
# leaves the stage alone.
TILE_SYNTH_INPUTS = $(ROOT)/rtl/iso_config.svh $(ROOT)/constraints/iso_tile.sdc \
  $(TILE_CONFIG) $(ROOT)/flow/common/platform.mk $(ROOT)/flow/common/clock_gating.tcl
TILE_FLOORPLAN_INPUTS = $(addprefix $(ROOT)/flow/, \
  iso_tile/floorplan.tcl iso_tile/pins.tcl iso_tile/pdn.tcl \
  common/scan.tcl common/make_tracks.tcl common/fastroute.tcl)
TILE_GPL_INPUTS = $(ROOT)/flow/iso_tile/scan_stitch.tcl
TILE_PLACE_INPUTS = $(ROOT)/flow/iso_tile/place.tcl

tile_hash = mkdir -p $(TILE_STAMPS); \
  { echo "$(filter-out TILE_%,$(MAKEOVERRIDES))"; sha256sum $(1); } > $@.$$$$ || exit 1; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(TILE_STAMPS)/synth.sha256: FORCE
	@$(call tile_hash,$$($(TILE_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p') $(TILE_SYNTH_INPUTS))

$(TILE_STAMPS)/floorplan.sha256: FORCE
	@$(call tile_hash,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/gpl.sha256: FORCE
	@$(call tile_hash,$(TILE_GPL_INPUTS))

$(TILE_STAMPS)/place.sha256: FORCE
	@$(call tile_hash,$(TILE_PLACE_INPUTS))

.PHONY: FORCE
FORCE:

# Stages
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha256
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/gpl.sha256
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_STAMPS)/place.sha256
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: tile-synth tile-floorplan tile-gpl tile-place
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gpl: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb

# Abstract views
# Each corner is written in a session of its own, because a session with both
# corners loaded gives the fast view the slow clock-to-output.
.PHONY: tile-abstract
tile-abstract: $(TILE_VIEWS)/iso_tile.lef

$(TILE_VIEWS)/iso_tile.lef: $(TILE_RESULTS)/3_place.odb
	for corner in slow fast; do \
	  $(TILE_ORFS) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/iso_tile_slow.lib $(TILE_RESULTS)/iso_tile_fast.lib $(TILE_VIEWS)/
	cp $(TILE_RESULTS)/iso_tile.lef $(TILE_VIEWS)/iso_tile.lef

# Floorplan and scan targets
TILE_CHECK_DB ?= $(TILE_RESULTS)/3_place.odb
TILE_CHECK = CHECK_LEVEL=iso_tile CHECK_FLOORPLAN_DB=$(TILE_RESULTS)/2_floorplan.odb \
  CHECK_MAX_ROUTING_LAYER=$$($(TILE_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
  $(TILE_OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

.PHONY: tile-check-floorplan tile-check-floorplan-fails
tile-check-floorplan: $(TILE_CHECK_DB)
	CHECK_DB=$(TILE_CHECK_DB) $(TILE_CHECK)

# The check must reject a tile with one pin moved to the west edge.
tile-check-floorplan-fails: $(TILE_CHECK_DB)
	mkdir -p $(TILE_WORK)/check
	CHECK_DB=$< CHECK_BAD_DB=$(TILE_WORK)/check/west_pin.odb \
	  $(TILE_OPENROAD) $(ROOT)/flow/iso_tile/west_pin.tcl
	if CHECK_DB=$(TILE_WORK)/check/west_pin.odb $(TILE_CHECK) > $(TILE_WORK)/check/west_pin.log 2>&1; then \
	  cat $(TILE_WORK)/check/west_pin.log; echo "check_floorplan passed a tile with a west pin"; exit 1; \
	fi
	grep -q "^FAIL pins" $(TILE_WORK)/check/west_pin.log
	@echo "check_floorplan rejected the tile with a west pin, as it must"

# CI flow check on the global placement
.PHONY: tile-ci
tile-ci: $(TILE_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$< CHECK_SDC=$(ROOT)/constraints/iso_tile.sdc \
	  CHECK_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	  $(TILE_OPENROAD) $(ROOT)/scripts/check_flow.tcl
	CHECK_DB=$< $(TILE_CHECK)
