# Sakata-ISO tower isolation engine: build and check targets
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
export TMPDIR := /tmp

.PHONY: help
help:
	@echo "targets: ci (the test command), and the per-level flow targets (tile-*, top-*)"

# Checks run on every landing; each step's log is under build/steps/
TILE_GPL_DB = $(TILE_RESULTS)/3_3_place_gp.odb

.PHONY: ci
ci:
	scripts/run_steps.sh \
	  model 'python3 -m pytest -q model' \
	  vectors 'python3 tests/gen_cases.py --check' \
	  tile-unit 'python3 tests/tile/run_tile_test.py --build build/ci/tile_unit' \
	  engine-function 'signoff run signoff/iso_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/engine_function' \
	  tile-function 'signoff run signoff/iso_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/tile_function' \
	  four-lanes 'bash tests/four_lanes.sh' \
	  tile-flow '$(MAKE) tile-ci' \
	  tile-floorplan '$(MAKE) tile-check-floorplan tile-check-floorplan-fails TILE_CHECK_DB=$(TILE_GPL_DB)' \
	  tile-early 'signoff run signoff/iso_tile.toml --early $(TILE_GPL_DB) --out build/ci/tile_early' \
	  four-state '$(MAKE) four-state four-state-fails'

# Checks of our own
# The scan flush needs the tile's final netlist (make tile-gds), so it stays out of CI.
.PHONY: scan-flush scan-flush-fails four-state four-state-fails
scan-flush:
	python3 scripts/scan_flush.py

# The flush must reject a chain with one scan connection cut
scan-flush-fails:
	! python3 scripts/scan_flush.py --cut 700 --build build/scan_flush_cut

four-state:
	scripts/four_state_reset.sh

# The reset check must reject an unknown control output and data that is not 0 while idle
four-state-fails:
	! FOUR_STATE_BUILD=build/four_state_x scripts/four_state_reset.sh +break=x
	! FOUR_STATE_BUILD=build/four_state_data scripts/four_state_reset.sh +break=data

include flow/iso_tile/iso_tile.mk
include flow/iso_engine/iso_engine.mk
