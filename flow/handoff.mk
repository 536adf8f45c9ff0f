# Hand-off to chip integration: layout, abstract, timing views, netlists,
# parasitics and the constraints of each mode, for the top and the tile

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_RUN ?= handoff-$(shell git -C $(ROOT) rev-parse --short=12 HEAD)
HANDOFF_TILE_RUN ?= $(HANDOFF_RUN)
HANDOFF_THREADS ?= 3

# The stage stamps hash every command-line setting but the level's own, so a
# HANDOFF_* setting given with make would restart every stage. They are kept
# out of the stamps and of the flows' own makes.
MAKEOVERRIDES := $(filter-out HANDOFF_%,$(MAKEOVERRIDES))

# The targets that build both levels' layouts and views, tile first, since
# the top's GDS takes the tile's in. Left empty, the set is taken from the
# results as they stand and nothing is rebuilt.
HANDOFF_LAYOUTS ?= $(TILE_VIEWS)/iso_tile.lef $(TOP_VIEWS)/iso_engine.lef

# Stage stamps of each layout, for the commit that its sources are at
HANDOFF_TOP_STAMPS = $(foreach stage,synth floorplan gpl place cts grt route fill \
  $(if $(filter eco,$(TOP_FINAL_VARIANT)),eco eco_route eco_antennas eco_final) gds,$(TOP_STAMPS)/$(stage).sha256)
HANDOFF_TILE_STAMPS = $(foreach stage,synth floorplan gpl place cts grt route fill,$(TILE_STAMPS)/$(stage).sha256)

comma := ,
empty :=
space := $(empty) $(empty)

# $(call handoff_level,level,results,views,gds)
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(4) $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v HANDOFF_DEF=$(HANDOFF_WORK)/$(1).def \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(ROOT)/scripts/handoff_netlist.tcl
	python3 $(ROOT)/scripts/handoff_spef.py $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_max.spef --corner max
	python3 $(ROOT)/scripts/handoff_spef.py $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_min.spef --corner min
	cp $(ROOT)/constraints/$(1).sdc $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
endef

.PHONY: handoff
handoff: $(HANDOFF_LAYOUTS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_level,iso_engine,$(TOP_FINAL),$(TOP_VIEWS),$(TOP_FINAL)/6_final.gds)
	$(call handoff_level,iso_tile,$(TILE_RESULTS),$(TILE_VIEWS),$(TILE_VIEWS)/iso_tile.gds)
	python3 $(ROOT)/scripts/handoff_manifest.py --set $(HANDOFF) \
	  --level iso_engine $(HANDOFF_RUN) $(subst $(space),$(comma),$(HANDOFF_TOP_STAMPS)) \
	  --level iso_tile $(HANDOFF_TILE_RUN) $(subst $(space),$(comma),$(HANDOFF_TILE_STAMPS)) \
	  $(foreach level,iso_engine iso_tile,$(foreach file,$(level).sdc $(level)_func.sdc $(level)_shift.sdc, \
	    --copied $(level)/$(file) constraints/$(file)))
	@echo "hand-off set in $(HANDOFF), run $(HANDOFF_RUN)"

# Views against the layout, on the set in $(HANDOFF)
# The pin check holds each LEF to the DEF written from the final database and
# to the GDS, with the pin sides of the integration notes. The timing check
# times the boundary with each Liberty view and with the final netlist and
# SPEF of its corner, under the flow's final constraints.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_TOLERANCE_PS ?= 50
HANDOFF_SIDES_iso_engine = 'tower_*=W' 'cand_*=E' '*=S'
HANDOFF_SIDES_iso_tile = '*=S'
HANDOFF_SDC_iso_engine = $(TOP_FINAL)/6_final.sdc
HANDOFF_SDC_iso_tile = $(TILE_RESULTS)/6_final.sdc
HANDOFF_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist
HANDOFF_CELLS_slow = $(HANDOFF_CELLS)_slow_1p08V_125C.lib
HANDOFF_CELLS_fast = $(HANDOFF_CELLS)_fast_1p32V_m40C.lib
HANDOFF_MACROS_iso_engine_slow = $(HANDOFF_SRAM)_slow_1p08V_125C.lib $(HANDOFF)/iso_tile/iso_tile_slow.lib
HANDOFF_MACROS_iso_engine_fast = $(HANDOFF_SRAM)_fast_1p32V_m55C.lib $(HANDOFF)/iso_tile/iso_tile_fast.lib
HANDOFF_RC_slow = max
HANDOFF_RC_fast = min

# $(call handoff_pins,level,lef)
handoff_pins = $(PYTHON_EXE) $(ROOT)/scripts/handoff_pins.py --top $(1) --lef $(2) \
  --def $(HANDOFF_WORK)/$(1).def --gds $(HANDOFF)/$(1)/$(1).gds --sides $(HANDOFF_SIDES_$(1))

# $(call handoff_timing,level,corner,view,spef,out,more arguments)
handoff_timing = python3 $(ROOT)/scripts/handoff_view_timing.py --level $(1) --corner $(2) \
  --view $(3) --spef $(4) --netlist $(HANDOFF)/$(1)/$(1).v --sdc $(HANDOFF_SDC_$(1)) \
  --cells $(HANDOFF_CELLS_$(2)) $(if $(HANDOFF_MACROS_$(1)_$(2)),--macros $(HANDOFF_MACROS_$(1)_$(2))) \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --threads $(HANDOFF_THREADS) --out $(5) $(6)

# Every check runs even when one fails
handoff_check_pins = $(call handoff_pins,$(1),$(HANDOFF)/$(1)/$(1).lef) \
  | tee $(HANDOFF_CHECK)/pins_$(1).log || status=1;
handoff_check_timing = $(call handoff_timing,$(1),$(2),$(HANDOFF)/$(1)/$(1)_$(2).lib, \
  $(HANDOFF)/$(1)/$(1)_$(HANDOFF_RC_$(2)).spef,$(HANDOFF_CHECK)/$(1)_$(2)) \
  | tee $(HANDOFF_CHECK)/timing_$(1)_$(2).log || status=1;

.PHONY: handoff-check handoff-check-fails
handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	set -o pipefail; status=0; \
	$(call handoff_check_pins,iso_engine) \
	$(call handoff_check_pins,iso_tile) \
	$(call handoff_check_timing,iso_engine,slow) \
	$(call handoff_check_timing,iso_engine,fast) \
	$(call handoff_check_timing,iso_tile,slow) \
	$(call handoff_check_timing,iso_tile,fast) \
	grep -h '^HANDOFF_PINS\|^VIEW_TIMING' $(HANDOFF_CHECK)/*.log; \
	exit $$status

# Each check must reject a broken view: the tile's LEF with its clock pin
# moved, renamed, on another layer or on another edge, or with an obstruction
# layer left out, and the top's slow view with reg_ack's arcs 0.2 ns late or
# reg_wdata[8]'s arcs left out. On the ports that the broken views are made
# from, the timing check passes the view as written. An empty LEF and a
# missing SPEF must stop the checks.
HANDOFF_CASES = $(HANDOFF_WORK)/cases
HANDOFF_CASE_PORTS = --ports reg_ack 'reg_rdata[0]' 'reg_wdata[8]'
HANDOFF_CASE_SPEF = $(HANDOFF)/iso_engine/iso_engine_max.spef

handoff-check-fails:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	$(PYTHON_EXE) $(ROOT)/tests/cases/make_handoff_cases.py --lef $(HANDOFF)/iso_tile/iso_tile.lef --pin clk \
	  --liberty $(HANDOFF)/iso_engine/iso_engine_slow.lib --late-pin reg_ack --dropped-pin 'reg_wdata[8]' \
	  --out $(HANDOFF_CASES)
	for entry in pin_moved:shapes pin_renamed:names pin_layer:gds pin_side:sides obs_dropped:obstructions; do \
	  name=$${entry%%:*}; group=$${entry#*:}; \
	  $(call handoff_pins,iso_tile,$(HANDOFF_CASES)/$$name.lef) > $(HANDOFF_CASES)/$$name.log; \
	  test $$? -eq 1 && grep -q "^FAIL $$group:" $(HANDOFF_CASES)/$$name.log \
	    || { cat $(HANDOFF_CASES)/$$name.log; echo "the pin check let $$name through"; exit 1; }; \
	done
	$(call handoff_pins,iso_tile,$(HANDOFF_CASES)/lef_empty.lef) > $(HANDOFF_CASES)/lef_empty.log; \
	  test $$? -eq 2
	$(call handoff_timing,iso_engine,slow,$(HANDOFF)/iso_engine/iso_engine_slow.lib,$(HANDOFF_CASE_SPEF), \
	  $(HANDOFF_CASES)/view_written,$(HANDOFF_CASE_PORTS)) > $(HANDOFF_CASES)/view_written.log \
	  || { cat $(HANDOFF_CASES)/view_written.log; exit 1; }
	for entry in 'arc_late:MISS reg_ack latest' 'arc_dropped:MISS reg_wdata\[8\] setup'; do \
	  name=$${entry%%:*}; miss=$${entry#*:}; \
	  $(call handoff_timing,iso_engine,slow,$(HANDOFF_CASES)/$$name.lib,$(HANDOFF_CASE_SPEF), \
	    $(HANDOFF_CASES)/$$name,$(HANDOFF_CASE_PORTS)) > $(HANDOFF_CASES)/$$name.log; \
	  test $$? -eq 1 && grep -q "^  $$miss" $(HANDOFF_CASES)/$$name.log \
	    || { cat $(HANDOFF_CASES)/$$name.log; echo "the timing check let $$name through"; exit 1; }; \
	done
	$(call handoff_timing,iso_engine,slow,$(HANDOFF)/iso_engine/iso_engine_slow.lib,$(HANDOFF_CASES)/missing.spef, \
	  $(HANDOFF_CASES)/spef_missing,$(HANDOFF_CASE_PORTS)) > $(HANDOFF_CASES)/spef_missing.log; \
	  test $$? -eq 2
	@echo "the view checks rejected every broken view, as they must"
