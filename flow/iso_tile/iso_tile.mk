# iso_tile flow targets

FLOW_HOME ?= /opt/orfs/flow
TILE_CONFIG := $(ROOT)/flow/iso_tile/config.mk
TILE_WORK := $(BUILD)/iso_tile
TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/iso_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_VIEWS := $(TILE_WORK)/views
# The tile's abstract and timing views are also kept in the repository, so
# that the top can be placed without building the tile first
TILE_MODEL_VIEWS := $(ROOT)/views/iso_tile

# The tile's ORFS runs start from a clean environment, so that no other
# level's exported settings reach them.
TILE_ORFS = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TERM=xterm TMPDIR=/tmp \
  $${PDK_ROOT:+PDK_ROOT="$$PDK_ROOT"} $${PYTHON_EXE:+PYTHON_EXE="$$PYTHON_EXE"} \
  MAKEFLAGS="$$MAKEFLAGS" FLOW_HOME=$(FLOW_HOME) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)
TILE_OPENROAD = openroad -exit -no_init -threads 8

# Stage inputs (see stamps.mk)
TILE_SYNTH_INPUTS = $(ROOT)/rtl/iso_config.svh $(ROOT)/constraints/iso_tile.sdc \
  $(TILE_CONFIG) $(ROOT)/flow/common/platform.mk $(ROOT)/flow/common/clock_gating.tcl \
  $(ROOT)/flow/common/set_rc.tcl
TILE_FLOORPLAN_INPUTS = $(addprefix $(ROOT)/flow/, \
  iso_tile/floorplan.tcl iso_tile/pins.tcl iso_tile/pdn.tcl \
  common/scan.tcl common/make_tracks.tcl common/fastroute.tcl)
TILE_GPL_INPUTS = $(ROOT)/flow/iso_tile/scan_stitch.tcl
TILE_PLACE_INPUTS = $(ROOT)/flow/iso_tile/place.tcl

# The later stages are stamped with the values of their own settings from
# backend.mk, so that a change to one of them restarts only that stage.
TILE_CTS_INPUTS = $(ROOT)/flow/common/cts_repair.tcl
TILE_CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_ARGS \
  SKIP_CTS_REPAIR_TIMING LEVEL_SDC POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
TILE_GRT_INPUTS = $(ROOT)/flow/iso_tile/groute.tcl
TILE_GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_INCREMENTAL_REPAIR
TILE_ROUTE_SETTINGS = MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION OR_SEED
TILE_FILL_SETTINGS = FILL_CELLS

tile_hash = $(call stage_stamp,$(TILE_ORFS),$(filter-out TILE_%,$(MAKEOVERRIDES)),$(1),$(2))

$(TILE_STAMPS)/synth.sha256: FORCE
	@$(call tile_hash,$$($(TILE_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p') $(TILE_SYNTH_INPUTS))

$(TILE_STAMPS)/floorplan.sha256: FORCE
	@$(call tile_hash,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/gpl.sha256: FORCE
	@$(call tile_hash,$(TILE_GPL_INPUTS))

$(TILE_STAMPS)/place.sha256: FORCE
	@$(call tile_hash,$(TILE_PLACE_INPUTS))

$(TILE_STAMPS)/cts.sha256: FORCE
	@$(call tile_hash,$(TILE_CTS_INPUTS),$(TILE_CTS_SETTINGS))

$(TILE_STAMPS)/grt.sha256: FORCE
	@$(call tile_hash,$(TILE_GRT_INPUTS),$(TILE_GRT_SETTINGS))

$(TILE_STAMPS)/route.sha256: FORCE
	@$(call tile_hash,,$(TILE_ROUTE_SETTINGS))

$(TILE_STAMPS)/fill.sha256: FORCE
	@$(call tile_hash,,$(TILE_FILL_SETTINGS))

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

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha256
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/grt.sha256
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAMPS)/route.sha256
	$(TILE_ORFS) do-5_2_route

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_route.odb $(TILE_STAMPS)/fill.sha256
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish do-gds

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-gds
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gpl: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-gds: $(TILE_RESULTS)/6_final.gds

# Views for the top
# Each corner is written in a session of its own, because a session with
# several corners loaded gives every view the slow clock-to-output. The final
# SDC comes from the flow's constraints, which leave the driving cell off clk.
TILE_VIEW_CORNERS = slow typ fast

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/iso_tile.lef

# The top's stages read the committed views while make signoff rebuilds the
# tile, so each one is copied under a temporary name and then renamed.
$(TILE_VIEWS)/iso_tile.lef: $(TILE_RESULTS)/6_final.gds $(ROOT)/flow/common/views.tcl
	python3 $(ROOT)/scripts/handoff_spef.py $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final_max.spef --corner max
	python3 $(ROOT)/scripts/handoff_spef.py $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final_min.spef --corner min
	for view in slow:6_final_max typ:6_final fast:6_final_min; do \
	  $(TILE_ORFS) CORNERS=$${view%%:*} VIEW_SPEF=$(TILE_RESULTS)/$${view#*:}.spef \
	    run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=generate_views_$${view%%:*} || exit 1; \
	done
	mkdir -p $(TILE_VIEWS)
	for corner in $(TILE_VIEW_CORNERS); do \
	  cp $(TILE_RESULTS)/iso_tile_$$corner.lib $(TILE_VIEWS)/iso_tile_$$corner.lib || exit 1; \
	done
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/iso_tile.gds
	cp $(TILE_RESULTS)/iso_tile.lef $(TILE_VIEWS)/iso_tile.lef
	mkdir -p $(TILE_MODEL_VIEWS)
	for file in $(TILE_VIEWS)/iso_tile.lef $(TILE_VIEWS)/iso_tile_*.lib; do \
	  cp $$file $(TILE_MODEL_VIEWS)/.$${file##*/}.tmp && \
	    mv $(TILE_MODEL_VIEWS)/.$${file##*/}.tmp $(TILE_MODEL_VIEWS)/$${file##*/} || exit 1; \
	done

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

# Small picture of the routed tile for runs/, shrunk from the flow's own render
.PHONY: tile-picture
tile-picture: $(ROOT)/runs/iso_tile_routed.png

$(ROOT)/runs/iso_tile_routed.png: $(TILE_RESULTS)/6_final.gds
	convert $(TILE_WORK)/reports/ihp-sg13g2/iso_tile/base/final_all.webp.png \
	  -resize 700x -colors 48 -strip $@
