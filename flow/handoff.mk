# Hand-off to chip integration: layout, abstract, timing views, netlist,
# parasitics and the constraints of each mode
HANDOFF = $(BUILD)/handoff/iso_engine

.PHONY: handoff
handoff: $(TOP_VIEWS)/iso_engine.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/iso_engine.gds
	cp $(TOP_VIEWS)/iso_engine.lef $(TOP_VIEWS)/iso_engine_*.lib $(HANDOFF)/
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/iso_engine.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/iso_engine.spef
	cp $(ROOT)/constraints/iso_engine.sdc $(ROOT)/constraints/iso_engine_func.sdc \
	  $(ROOT)/constraints/iso_engine_shift.sdc $(HANDOFF)/
	cp $(TILE_VIEWS)/iso_tile.gds $(TILE_VIEWS)/iso_tile.lef $(TILE_VIEWS)/iso_tile_*.lib $(HANDOFF)/
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/iso_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/iso_tile.spef
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"
