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
  $(filter eco,$(TOP_FINAL_VARIANT)) gds,$(TOP_STAMPS)/$(stage).sha256)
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
