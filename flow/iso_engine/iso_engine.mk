# Top level flow targets, run in build/iso_engine
TOP_WORK ?= $(BUILD)/iso_engine
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/iso_engine/base
# The timing ECO works in the flow variant eco. Its stages route to no
# violations, but the guides of the nets that it changes detour, so its
# result times worse than the base run's (runs/top_closure.rst), and the
# final layout is finished from the base run's routed database;
# TOP_FINAL_VARIANT = eco finishes the ECO's instead.
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/iso_engine/eco
TOP_FINAL_VARIANT ?= base
TOP_FINAL = $(TOP_WORK)/results/ihp-sg13g2/iso_engine/$(TOP_FINAL_VARIANT)
TOP_FINAL_ROUTE = $(if $(filter eco,$(TOP_FINAL_VARIANT)),$(TOP_ECO),$(TOP_RESULTS))/5_route.odb
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_HOOKS = $(ROOT)/flow/iso_engine
TOP_FLOW_MAKE = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TERM=xterm TMPDIR=/tmp \
  $${PDK_ROOT:+PDK_ROOT="$$PDK_ROOT"} $${PYTHON_EXE:+PYTHON_EXE="$$PYTHON_EXE"} \
  MAKEFLAGS="$$MAKEFLAGS" FLOW_HOME=$(FLOW_HOME) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_HOOKS)/config.mk WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(TILE_MODEL_VIEWS) \
  TILE_GDS=$(TILE_VIEWS)/iso_tile.gds

# Stage inputs (see stamps.mk)
# The top is built on the tile's abstract and timing views, so new views
# restart it. The tile's GDS joins only at the end.
TOP_TILE_VIEWS = $(addprefix $(TILE_MODEL_VIEWS)/, iso_tile.lef iso_tile_slow.lib iso_tile_typ.lib iso_tile_fast.lib)
TOP_SYNTH_INPUTS = $(ROOT)/constraints/iso_engine.sdc $(TOP_HOOKS)/config.mk \
  $(ROOT)/flow/common/platform.mk $(ROOT)/flow/common/set_rc.tcl $(TOP_TILE_VIEWS)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_HOOKS)/, geometry.tcl floorplan.tcl macro_place.tcl \
  regions.tcl spine_regions.tcl units.tcl tapcell.tcl pdn.tcl scan_swap.tcl) \
  $(addprefix $(ROOT)/flow/common/, scan.tcl make_tracks.tcl fastroute.tcl)
TOP_GPL_INPUTS = $(addprefix $(TOP_HOOKS)/, pins.tcl scan_stitch.tcl units.tcl)
TOP_PLACE_INPUTS = $(addprefix $(TOP_HOOKS)/, unit_buffers.tcl units.tcl place_repair.tcl macro_antennas.tcl padding.tcl) \
  $(ROOT)/flow/common/rebuffer_chains.tcl
TOP_CTS_INPUTS = $(addprefix $(ROOT)/flow/common/, cts_repair.tcl rebuffer_chains.tcl) \
  $(addprefix $(TOP_HOOKS)/, cts_sram_early.tcl cts_leaf_rows.tcl cts_port_skew.tcl cts_clock_gates.tcl \
  units.tcl padding.tcl)
TOP_CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_ARGS \
  SKIP_CTS_REPAIR_TIMING LEVEL_SDC PRE_CTS_TCL POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT
TOP_GRT_INPUTS = $(addprefix $(TOP_HOOKS)/, global_route.tcl global_route_repair.tcl global_route_antennas.tcl \
  global_route_final.tcl global_route_guides.tcl global_route_detours.tcl groute_full.tcl macro_antennas.tcl padding.tcl) $(TOP_HOOKS)/pre_groute.tcl $(TOP_HOOKS)/groute_layers.tcl
TOP_GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL GRT_REPAIR_ROUNDS GRT_ANTENNA_MARGIN MAX_REPAIR_ANTENNAS_ITER_GRT SKIP_INCREMENTAL_REPAIR CELL_PAD_IN_SITES_DETAIL_PLACEMENT
TOP_ROUTE_SETTINGS = SKIP_ANTENNA_REPAIR_POST_DRT MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION OR_SEED
TOP_FILL_SETTINGS = FILL_CELLS
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN CELL_PAD_IN_SITES_DETAIL_PLACEMENT

top_hash = $(call stage_stamp,$(TOP_FLOW_MAKE),$(filter-out TOP_%,$(MAKEOVERRIDES)),$(1),$(2))

$(TOP_STAMPS)/synth.sha256: FORCE
	@$(call top_hash,$$($(TOP_FLOW_MAKE) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p') $(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.sha256: FORCE
	@$(call top_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/gpl.sha256: FORCE
	@$(call top_hash,$(TOP_GPL_INPUTS),PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

$(TOP_STAMPS)/place.sha256: FORCE
	@$(call top_hash,$(TOP_PLACE_INPUTS),CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

$(TOP_STAMPS)/groute_check.sha256: FORCE
	@$(call top_hash,$(TOP_HOOKS)/groute.tcl $(TOP_HOOKS)/overflow.tcl)

$(TOP_STAMPS)/cts.sha256: FORCE
	@$(call top_hash,$(TOP_CTS_INPUTS),$(TOP_CTS_SETTINGS))

$(TOP_STAMPS)/grt.sha256: FORCE
	@$(call top_hash,$(TOP_GRT_INPUTS),$(TOP_GRT_SETTINGS))

$(TOP_STAMPS)/route.sha256: FORCE
	@$(call top_hash,,$(TOP_ROUTE_SETTINGS))

$(TOP_STAMPS)/route_cleanup.sha256: FORCE
	@$(call top_hash,$(addprefix $(TOP_HOOKS)/,route_cleanup.tcl eco_common.tcl) \
	  $(ROOT)/flow/common/fastroute.tcl,ROUTE_CLEANUP_END_ITERATION ECO_CLEANUP_ROUNDS OR_SEED OR_K VIA_IN_PIN_MIN_LAYER VIA_IN_PIN_MAX_LAYER \
	  DISABLE_VIA_GEN)

$(TOP_STAMPS)/route_antennas.sha256: FORCE
	@$(call top_hash,$(addprefix $(TOP_HOOKS)/,route_antennas.tcl eco_common.tcl) \
	  $(ROOT)/flow/common/fastroute.tcl,ROUTE_ANTENNA_ROUNDS MACRO_PIN_OWN_SHARE ROUTE_CLEANUP_END_ITERATION ECO_CLEANUP_ROUNDS OR_SEED OR_K \
	  VIA_IN_PIN_MIN_LAYER VIA_IN_PIN_MAX_LAYER DISABLE_VIA_GEN)

$(TOP_STAMPS)/fill.sha256: FORCE
	@$(call top_hash,,$(TOP_FILL_SETTINGS))

$(TOP_STAMPS)/eco.sha256: FORCE
	@$(call top_hash,$(addprefix $(TOP_HOOKS)/,eco_repair.tcl eco_common.tcl groute_layers.tcl padding.tcl) \
	  $(ROOT)/flow/common/fastroute.tcl $(ROOT)/scripts/handoff_spef.py,$(TOP_ECO_SETTINGS))

$(TOP_STAMPS)/eco_route.sha256: FORCE
	@$(call top_hash,$(addprefix $(TOP_HOOKS)/,eco_route.tcl eco_common.tcl),ECO_ROUTE_END_ITERATION ECO_CLEANUP_ROUNDS OR_SEED)

$(TOP_STAMPS)/eco_antennas.sha256: FORCE
	@$(call top_hash,$(addprefix $(TOP_HOOKS)/,eco_antennas.tcl eco_common.tcl),ECO_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED)

$(TOP_STAMPS)/eco_final.sha256: FORCE
	@$(call top_hash,$(addprefix $(TOP_HOOKS)/,eco_final.tcl eco_common.tcl) $(ROOT)/scripts/handoff_spef.py,FILL_CELLS)

$(TOP_STAMPS)/gds.sha256: FORCE
	@$(call top_hash,$(TILE_VIEWS)/iso_tile.gds)

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(TOP_FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha256
	$(TOP_FLOW_MAKE) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/gpl.sha256
	$(TOP_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/place.sha256
	$(TOP_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair

# Global route of the placed design, for the overflow that sizes the spine
# and the channels
$(TOP_RESULTS)/3_groute.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/groute_check.sha256
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/groute.tcl RUN_LOG_NAME_STEM=3_groute

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha256
	$(TOP_FLOW_MAKE) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sha256
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/global_route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/global_route_antennas.tcl RUN_LOG_NAME_STEM=5_1_grt_antennas
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/global_route_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/global_route_guides.tcl RUN_LOG_NAME_STEM=5_1_grt_guides
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/global_route_detours.tcl RUN_LOG_NAME_STEM=5_1_grt_detours

# The router's result is kept as 5_2_route_drt.odb, with its last report,
# the cleanup rounds write 5_2_route_cleanup.odb and the antenna rounds
# 5_2_route.odb.
$(TOP_RESULTS)/5_2_route_drt.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sha256
	$(TOP_FLOW_MAKE) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@
	cp $(TOP_WORK)/reports/ihp-sg13g2/iso_engine/base/5_route_drc.rpt \
	  $(TOP_WORK)/reports/ihp-sg13g2/iso_engine/base/5_route_drt_drc.rpt

$(TOP_RESULTS)/5_2_route_cleanup.odb: $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_STAMPS)/route_cleanup.sha256
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/route_cleanup.tcl RUN_LOG_NAME_STEM=5_2_route_cleanup

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_cleanup.odb $(TOP_STAMPS)/route_antennas.sha256
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/route_antennas.tcl RUN_LOG_NAME_STEM=5_2_route_antennas

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_STAMPS)/fill.sha256
	$(TOP_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# The last misses are repaired on the routed database in the variant eco:
# repair, routing, antennas, then fill and timing, each stage from the
# database that the one before saved
$(TOP_ECO)/5_4_eco_repair.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/eco.sha256
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_HOOKS)/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair

$(TOP_ECO)/5_5_eco_route.odb: $(TOP_ECO)/5_4_eco_repair.odb $(TOP_STAMPS)/eco_route.sha256
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_HOOKS)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route

$(TOP_ECO)/5_6_eco_antennas.odb: $(TOP_ECO)/5_5_eco_route.odb $(TOP_STAMPS)/eco_antennas.sha256
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_HOOKS)/eco_antennas.tcl RUN_LOG_NAME_STEM=5_6_eco_antennas

$(TOP_ECO)/5_route.odb: $(TOP_ECO)/5_6_eco_antennas.odb $(TOP_STAMPS)/eco_final.sha256
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_HOOKS)/eco_final.tcl RUN_LOG_NAME_STEM=5_7_eco_final

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL_ROUTE) $(TOP_STAMPS)/gds.sha256
	$(TOP_FLOW_MAKE) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-finish do-gds

$(TOP_WORK)/iso_engine_placed.png: $(TOP_RESULTS)/3_place.odb $(TOP_HOOKS)/picture.tcl $(TOP_HOOKS)/picture.py
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_HOOKS)/picture.tcl RUN_LOG_NAME_STEM=3_picture

.PHONY: top-synth top-floorplan top-gpl top-place top-groute top-cts top-grt top-route top-eco top-gds top-picture
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-groute: $(TOP_RESULTS)/3_groute.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_ECO)/5_route.odb
top-gds: $(TOP_FINAL)/6_final.gds
top-picture: $(TOP_WORK)/iso_engine_placed.png

# Floorplan, pin, macro, scan and layer targets, and the flow check, on the
# placed top
TOP_OPENROAD = openroad -exit -no_init -threads 8
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_CHECK_BAD = $(TOP_WORK)/check
TOP_FLOORPLAN_CHECK = CHECK_LEVEL=iso_engine $(TOP_OPENROAD) $(ROOT)/scripts/check_floorplan.tcl
TOP_ROUTING_LAYER = $$($(TOP_FLOW_MAKE) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')
TOP_CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $$($(TOP_FLOW_MAKE) print-ADDITIONAL_SLOW_LIBS | sed -n 's/^ADDITIONAL_SLOW_LIBS: //p')

.PHONY: top-check-floorplan top-check-floorplan-fails top-ci top-ci-fails
top-check-floorplan: $(TOP_CHECK_DB)
	CHECK_DB=$< CHECK_MAX_ROUTING_LAYER=$(TOP_ROUTING_LAYER) $(TOP_FLOORPLAN_CHECK)

$(TOP_CHECK_BAD)/floorplan_faults.odb $(TOP_CHECK_BAD)/turned_sram.odb &: $(TOP_CHECK_DB) $(ROOT)/tests/cases/make_bad_top.tcl
	CHECK_DB=$< CHECK_BAD_DIR=$(TOP_CHECK_BAD) $(TOP_OPENROAD) $(ROOT)/tests/cases/make_bad_top.tcl

# The check must reject each fault of the copy, and the flow's signal layers
# set to TopMetal2, and nothing else. Chain 0 carries two faults, a flop on clk
# and an end on a synchroniser's first stage.
TOP_FLOORPLAN_FAULTS = outline pins pins_north macro_orientation halo plain_channels macro_diodes \
  routing_setting supply_pins_VDD chain_scan_in[0] chain_scan_in[3]
top-check-floorplan-fails: $(TOP_CHECK_BAD)/floorplan_faults.odb
	if CHECK_DB=$< CHECK_MAX_ROUTING_LAYER=TopMetal2 $(TOP_FLOORPLAN_CHECK) > $(TOP_CHECK_BAD)/floorplan_faults.log 2>&1; then \
	  cat $(TOP_CHECK_BAD)/floorplan_faults.log; echo "check_floorplan passed a top with faults"; exit 1; \
	fi
	test "$$(grep '^FAIL ' $(TOP_CHECK_BAD)/floorplan_faults.log | cut -d: -f1 | sort | tr '\n' ' ')" = \
	  "$$(set -f; for item in $(TOP_FLOORPLAN_FAULTS); do echo "FAIL $$item"; done | sort | tr '\n' ' ')"
	grep -q "^FAIL chain_scan_in\[0\]: .* on clock 'clk'.*ends on the synchroniser stage " $(TOP_CHECK_BAD)/floorplan_faults.log
	grep -q "^FAIL macro_diodes: .* 1 at u_bank_3/u_sram_lo/u_macro: {u_bank_3/u_sram_lo/u_macro/A_ADDR\[1\] (" $(TOP_CHECK_BAD)/floorplan_faults.log
	grep -q "^FAIL macro_diodes: .* 1 at u_tile_4: {u_tile_4/scan_en (" $(TOP_CHECK_BAD)/floorplan_faults.log
	@echo "check_floorplan rejected each fault of the top, as it must"

# The flow check reads each sign-off mode's constraints. The flow's own SDC
# sets a false path from test_mode, which leaves the tiles' test_mode pins
# without a check, while both modes hold test_mode by case analysis.
top-ci: $(TOP_CHECK_DB)
	for mode in func shift; do \
	  CHECK_DB=$< CHECK_SDC=$(ROOT)/constraints/iso_engine_$$mode.sdc CHECK_LIBS="$(TOP_CHECK_LIBS)" \
	    $(TOP_OPENROAD) $(ROOT)/scripts/check_flow.tcl || exit 1; \
	done

# The flow check must reject a top with an SRAM turned by 90 degrees
top-ci-fails: $(TOP_CHECK_BAD)/turned_sram.odb
	if CHECK_DB=$< CHECK_SDC=$(ROOT)/constraints/iso_engine_func.sdc CHECK_LIBS="$(TOP_CHECK_LIBS)" \
	    $(TOP_OPENROAD) $(ROOT)/scripts/check_flow.tcl > $(TOP_CHECK_BAD)/turned_sram.log 2>&1; then \
	  cat $(TOP_CHECK_BAD)/turned_sram.log; echo "check_flow passed a top with a turned SRAM"; exit 1; \
	fi
	grep -q "^FAIL macros: .* except: u_bank_2/u_sram_hi/u_macro$$" $(TOP_CHECK_BAD)/turned_sram.log
	@echo "check_flow rejected the top with a turned SRAM, as it must"

# Capacitance per routing layer fitted to the final layout's extraction, for
# LAYER_RC_CAPACITANCE in config.mk (scripts/layer_rc_fit.py); not part of
# the build
TOP_LAYER_RC = $(TOP_WORK)/layer_rc/iso_engine
.PHONY: top-layer-rc-fit
top-layer-rc-fit: $(TOP_FINAL_ROUTE)
	mkdir -p $(dir $(TOP_LAYER_RC))
	$(TOP_FLOW_MAKE) FLOW_VARIANT=$(TOP_FINAL_VARIANT) LAYER_RC_OUT=$(TOP_LAYER_RC) \
	  run RUN_SCRIPT=$(TOP_HOOKS)/layer_rc_fit.tcl RUN_LOG_NAME_STEM=layer_rc_fit
	python3 $(ROOT)/scripts/layer_rc_fit.py $(TOP_LAYER_RC).def $(TOP_LAYER_RC).cap

# Small picture of the routed top for runs/, shrunk from the flow's own render
.PHONY: top-routed-picture
top-routed-picture: $(ROOT)/runs/iso_engine_routed.png

$(ROOT)/runs/iso_engine_routed.png: $(TOP_FINAL)/6_final.gds
	convert $(TOP_WORK)/reports/ihp-sg13g2/iso_engine/$(TOP_FINAL_VARIANT)/final_all.webp.png \
	  -resize 800x -colors 48 -strip $@

# Timing views and abstract of the finished top, one corner a session: with
# several corners loaded, the fast view would get the slow clock-to-output.
# Each corner reads its own RC corner's parasitics (views.tcl).
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_CORNERS = slow typ fast

.PHONY: top-views
top-views: $(TOP_VIEWS)/iso_engine.lef

$(TOP_VIEWS)/iso_engine.lef: $(TOP_FINAL)/6_final.gds $(ROOT)/flow/common/views.tcl
	python3 $(ROOT)/scripts/handoff_spef.py $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final_max.spef --corner max
	python3 $(ROOT)/scripts/handoff_spef.py $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final_min.spef --corner min
	for view in slow:6_final_max typ:6_final fast:6_final_min; do \
	  $(TOP_FLOW_MAKE) FLOW_VARIANT=$(TOP_FINAL_VARIANT) CORNERS=$${view%%:*} VIEW_SPEF=$(TOP_FINAL)/$${view#*:}.spef \
	    run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=generate_views_$${view%%:*} || exit 1; \
	done
	mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  cp $(TOP_FINAL)/iso_engine_$$corner.lib $(TOP_VIEWS)/iso_engine_$$corner.lib || exit 1; \
	done
	cp $(TOP_FINAL)/iso_engine.lef $(TOP_VIEWS)/iso_engine.lef
