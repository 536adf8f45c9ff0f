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
TOP_CI_DB = $(BUILD)/ci/top/results/ihp-sg13g2/iso_engine/base/3_place.odb

.PHONY: ci
ci:
	scripts/run_steps.sh \
	  model 'python3 -m pytest -q model' \
	  scan-trace 'python3 -m pytest -q tests/scan' \
	  vectors 'python3 tests/gen_cases.py --check' \
	  tile-unit 'python3 tests/tile/run_tile_test.py --build build/ci/tile_unit' \
	  engine-function 'signoff run signoff/iso_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/engine_function' \
	  tile-function 'signoff run signoff/iso_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/tile_function' \
	  four-lanes 'bash tests/four_lanes.sh' \
	  tile-flow '$(MAKE) tile-ci' \
	  tile-floorplan '$(MAKE) tile-check-floorplan tile-check-floorplan-fails TILE_CHECK_DB=$(TILE_GPL_DB)' \
	  tile-early 'signoff run signoff/iso_tile.toml --early $(TILE_GPL_DB) --out build/ci/tile_early' \
	  top-flow '$(MAKE) top-place TOP_WORK=$(BUILD)/ci/top' \
	  top-flow-check '$(MAKE) top-ci top-ci-fails TOP_WORK=$(BUILD)/ci/top' \
	  top-floorplan '$(MAKE) top-check-floorplan top-check-floorplan-fails TOP_WORK=$(BUILD)/ci/top' \
	  top-early 'signoff run signoff/iso_engine.toml --early $(TOP_CI_DB) --out build/ci/top_early' \
	  four-state '$(MAKE) four-state four-state-fails' \
	  clock-gating '$(MAKE) clock-gating' \
	  clock-gating-fails '$(MAKE) clock-gating-fails' \
	  bist-march-fails '$(MAKE) bist-march-fails' \
	  topmetal2-cases '$(MAKE) topmetal2-spacing-fails' \
	  strict-antenna-cases '$(MAKE) strict-antenna-fails' \
	  macro-pin-models '$(MAKE) macro-pin-models'

# Full sign-off: every level rebuilt to GDS from its committed inputs, the
# sign-off command on each, then the checks of our own. Each step's log is
# under build/steps/; the target fails if any step fails.
#
# A step starts once the steps named after its colon have ended, and fails
# without running if one of them failed. Steps named after a bar are only
# waited for: flat timing reads the sign-off runs' netlists and parasitics,
# which stand even when a run fails.
#
# The top is placed and routed on the committed tile views, so the tile's
# build and sign-off (8 threads each, one after the other) run beside the
# top's mostly single-threaded stages up to global route. The top's detailed
# routing and its sign-off wait for the tile's sign-off, and the top's
# sign-off shares the machine only with the scan flush, TopMetal2 and strict
# antenna checks (13 threads at most). Idle power and flat timing follow it.
#
# The tile's build rewrites views/iso_tile while the top runs. Each view is
# renamed into place (iso_tile.mk), and the top's route and GDS steps hash
# them again, so views that differ from the committed ones restart the top
# from synthesis instead of mixing two sets.
SIGNOFF_OUT = build/signoff

.PHONY: signoff
signoff:
	scripts/run_steps.sh --parallel \
	  tile-build '$(MAKE) tile-gds tile-views' \
	  top-grt '$(MAKE) top-grt' \
	  four-state '$(MAKE) four-state' \
	  tile-signoff:tile-build 'signoff run signoff/iso_tile.toml -j 8 --out $(SIGNOFF_OUT)/iso_tile' \
	  'tile-utilization:tile-build|tile-signoff' '$(MAKE) tile-check-floorplan TILE_CHECK_DB=$(TILE_RESULTS)/6_final.odb' \
	  'top-route:top-grt|tile-signoff' '$(MAKE) $(TOP_FINAL_ROUTE)' \
	  top-gds:tile-build,top-route '$(MAKE) top-gds' \
	  'top-signoff:top-gds|tile-signoff' 'signoff run signoff/iso_engine.toml -j 8 --out $(SIGNOFF_OUT)/iso_engine' \
	  scan-flush:tile-build,top-gds '$(MAKE) scan-flush scan-flush-top' \
	  top-floorplan:top-gds '$(MAKE) top-check-floorplan TOP_CHECK_DB=$(TOP_FINAL)/6_final.odb' \
	  topmetal2:top-gds '$(MAKE) topmetal2-spacing' \
	  strict-antenna:tile-build,top-gds '$(MAKE) strict-antenna' \
	  'idle-power:tile-build,top-gds|top-signoff' '$(MAKE) idle-power' \
	  'flat-timing:tile-build,top-gds|tile-signoff,top-signoff' '$(MAKE) flat-timing TILE_SIGNOFF=$(SIGNOFF_OUT)/iso_tile TOP_SIGNOFF=$(SIGNOFF_OUT)/iso_engine'

# Checks of our own
# The scan flush needs the tile's final netlist (make tile-gds), so it stays out of CI.
.PHONY: scan-flush scan-flush-fails four-state four-state-fails
scan-flush:
	python3 scripts/scan_flush.py

# The flush must reject exactly the chain with one scan connection cut
scan-flush-fails:
	set -o pipefail; ! python3 scripts/scan_flush.py --cut 700 --build build/scan_flush_cut | tee build/scan_flush_cut.log
	grep -q '^1 passed, 1 failed$$' build/scan_flush_cut.log

# The top's seven chains run through the tiles' chains, on both levels'
# final netlists
.PHONY: scan-flush-top scan-flush-top-fails
scan-flush-top:
	python3 scripts/scan_flush.py --level iso_engine

scan-flush-top-fails:
	set -o pipefail; ! python3 scripts/scan_flush.py --level iso_engine --cut 1000 --build build/scan_flush_top_cut | tee build/scan_flush_top_cut.log
	grep -q '^6 passed, 1 failed$$' build/scan_flush_top_cut.log

# Flat timing of the whole hierarchy in sta, with the clock insertion delay
# to every flop, from each level's final netlist and parasitics
.PHONY: flat-timing flat-timing-fails
flat-timing:
	FLAT_LEVEL=iso_tile scripts/flat_timing.sh
	TOP_RESULTS=$(TOP_FINAL) scripts/flat_timing.sh

# Flat timing must reject a tightened clock, a missing SPEF and an insertion delay over its limit
flat-timing-fails:
	! FLAT_LEVEL=iso_tile FLAT_MODES=func FLAT_CORNERS=slow FLAT_CLOCK_PERIOD=6.5 FLAT_BUILD=build/own_sta/fails_period scripts/flat_timing.sh
	grep -q 'problem setup slack' build/own_sta/fails_period/flat_timing.txt
	! FLAT_LEVEL=iso_tile FLAT_MODES=func FLAT_CORNERS=fast TILE_SPEF_DIR=build/own_sta/no_parasitics FLAT_BUILD=build/own_sta/fails_spef scripts/flat_timing.sh
	grep -q 'problem missing SPEF' build/own_sta/fails_spef/flat_timing.txt
	! FLAT_LEVEL=iso_tile FLAT_MODES=func FLAT_CORNERS=slow FLAT_INSERTION_LIMIT=1.2 FLAT_BUILD=build/own_sta/fails_insertion scripts/flat_timing.sh
	grep -q 'problem clock insertion delay' build/own_sta/fails_insertion/flat_timing.txt

# Full-load and idle power on the final layout at the typical and slow
# corners, from a gate-level simulation of the workload run
.PHONY: idle-power idle-power-fails
IDLE_POWER_BUILD ?= $(BUILD)/own_power
IDLE_POWER_ARGS ?=
IDLE_POWER = python3 scripts/idle_power.py --build $(IDLE_POWER_BUILD) \
  --top-odb $(TOP_FINAL)/6_final.odb --top-spef $(TOP_FINAL)/6_final.spef \
  --tile-odb $(TILE_RESULTS)/6_final.odb --tile-spef $(TILE_RESULTS)/6_final.spef $(IDLE_POWER_ARGS)
idle-power:
	$(IDLE_POWER)

# The check must reject, at every corner, an idle figure measured on the load
# window's activity, and reject read data left without simulated activity
idle-power-fails:
	mkdir -p $(IDLE_POWER_BUILD)
	! $(IDLE_POWER) --idle-activity load > $(IDLE_POWER_BUILD)/idle_power_fails.log
	grep -q '^FAIL idle power' $(IDLE_POWER_BUILD)/idle_power_fails.log
	! grep -q '^PASS idle power' $(IDLE_POWER_BUILD)/idle_power_fails.log
	! $(IDLE_POWER) --sram-view kit --corners typ_1p20V_25C > $(IDLE_POWER_BUILD)/idle_power_fails_view.log
	grep -q '^FAIL drivers load' $(IDLE_POWER_BUILD)/idle_power_fails_view.log

# TopMetal2 wide-line spacing (TM2.bR) on the top's final GDS
.PHONY: topmetal2-spacing topmetal2-spacing-fails
topmetal2-spacing:
	$(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOP_FINAL)/6_final.gds --expect-topmetal2

# The spacing check must pass the clean layouts and find a violation in each failing one
TOPMETAL2_CASES = $(BUILD)/topmetal2_cases
topmetal2-spacing-fails:
	$(PYTHON_EXE) tests/cases/make_topmetal2_cases.py --out $(TOPMETAL2_CASES)
	for name in tm2_pass tm2_pass_inductor; do \
	  $(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_CASES)/$$name.gds --top $$name || exit 1; \
	done
	for name in tm2_fail tm2_fail_wide_pair tm2_fail_run tm2_fail_cell tm2_empty; do \
	  $(PYTHON_EXE) scripts/topmetal2_spacing.py $(TOPMETAL2_CASES)/$$name.gds --top $$name --expect-topmetal2; \
	  test $$? -eq 1 || exit 1; \
	done

# Antennas on the tile's and the top's final GDS, with a diode counted only
# from the metal that joins it. Both levels run even when the first fails.
# The top's gates over the ratio are then counted by the macro that holds
# them: a gate inside an SRAM or a tile sits behind one of its input pins.
.PHONY: strict-antenna strict-antenna-fails
STRICT_ANTENNA = $(BUILD)/strict_antenna
strict-antenna:
	status=0; \
	scripts/strict_antenna.sh $(TILE_RESULTS)/6_final.gds iso_tile $(STRICT_ANTENNA)/iso_tile || status=1; \
	scripts/strict_antenna.sh $(TOP_FINAL)/6_final.gds iso_engine $(STRICT_ANTENNA)/iso_engine; \
	top=$$?; \
	test $$top -eq 0 || status=1; \
	if [ $$top -le 1 ]; then \
	  $(PYTHON_EXE) scripts/antenna_gates_by_macro.py $(STRICT_ANTENNA)/iso_engine/antenna.lyrdb \
	    $(TOP_FINAL)/6_final.gds iso_engine || status=1; \
	fi; \
	exit $$status

# The check must pass a short wire and a diode on Metal1, fail a long wire
# without a diode (also one within 220 and one with its diode on Metal2) and
# stop on a missing layout
ANTENNA_CASES = $(BUILD)/antenna_cases
strict-antenna-fails:
	$${PYTHON_EXE:-/opt/eda/bin/python3} tests/cases/make_antenna_cases.py --out $(ANTENNA_CASES)
	for name in ant_pass_short ant_pass_diode; do \
	  scripts/strict_antenna.sh $(ANTENNA_CASES)/$$name.gds $$name $(ANTENNA_CASES)/$$name || exit 1; \
	done
	for name in ant_fail_wire ant_fail_tolerance ant_fail_upper_diode; do \
	  scripts/strict_antenna.sh $(ANTENNA_CASES)/$$name.gds $$name $(ANTENNA_CASES)/$$name; \
	  test $$? -eq 1 || exit 1; \
	done
	scripts/strict_antenna.sh $(ANTENNA_CASES)/ant_missing.gds ant_missing $(ANTENNA_CASES)/ant_missing; \
	test $$? -eq 2

# The route antenna stage's macro pin models (flow/iso_engine/eco_common.tcl):
# a 150 um Metal4 run to an SRAM input is over the ratio with the SRAM's own
# wire counted when its diode joins only at Metal5, and under it when the
# diode joins at Metal4; the stage must stop when the models loaded with the
# database differ from the LEF's
.PHONY: macro-pin-models
MACRO_PIN_MODELS = $(BUILD)/macro_pin_models
MACRO_PIN_MODELS_RUN = env FLOW_DIR=$(ROOT)/flow/iso_engine PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef RUN=150
macro-pin-models:
	mkdir -p $(MACRO_PIN_MODELS)/upper $(MACRO_PIN_MODELS)/joined $(MACRO_PIN_MODELS)/models
	$(MACRO_PIN_MODELS_RUN) REPORTS_DIR=$(MACRO_PIN_MODELS)/upper JOIN=5 EXPECT=1 BREAK= \
	  openroad -no_init -exit tests/antenna/macro_pin_models.tcl > $(MACRO_PIN_MODELS)/upper.log 2>&1
	grep -q '^MACRO_PIN_MODELS PASS$$' $(MACRO_PIN_MODELS)/upper.log
	$(MACRO_PIN_MODELS_RUN) REPORTS_DIR=$(MACRO_PIN_MODELS)/joined JOIN=4 EXPECT=0 BREAK= \
	  openroad -no_init -exit tests/antenna/macro_pin_models.tcl > $(MACRO_PIN_MODELS)/joined.log 2>&1
	grep -q '^MACRO_PIN_MODELS PASS$$' $(MACRO_PIN_MODELS)/joined.log
	! $(MACRO_PIN_MODELS_RUN) REPORTS_DIR=$(MACRO_PIN_MODELS)/models JOIN=5 EXPECT=1 BREAK=models \
	  openroad -no_init -exit tests/antenna/macro_pin_models.tcl > $(MACRO_PIN_MODELS)/models.log 2>&1
	grep -q 'differ from the ones loaded with the database' $(MACRO_PIN_MODELS)/models.log
	! grep -q 'MACRO_PIN_MODELS PASS' $(MACRO_PIN_MODELS)/models.log

four-state:
	scripts/four_state_reset.sh

# The reset check must reject an unknown control output and data that is not 0 while idle
four-state-fails:
	! FOUR_STATE_BUILD=build/four_state_x scripts/four_state_reset.sh +break=x
	! FOUR_STATE_BUILD=build/four_state_data scripts/four_state_reset.sh +break=data

# Gated clocks in an RTL run of traffic and idle stretches
.PHONY: clock-gating clock-gating-fails
CLOCK_GATING_BUILD ?= $(BUILD)/clock_gating
clock-gating:
	tests/clock_gating/run_clock_gating.sh --build $(CLOCK_GATING_BUILD)/design

# The gating check must reject mutant 14, whose six bank clocks run in idle
clock-gating-fails:
	python3 tests/cases/make_rtl_mutant.py --mutant bank_gate_14 --out $(CLOCK_GATING_BUILD)/mutant_14
	! tests/clock_gating/run_clock_gating.sh --rtl $(CLOCK_GATING_BUILD)/mutant_14/rtl --build $(CLOCK_GATING_BUILD)/mutant_14/run
	test "$$(grep -c ' ran at [1-9]' $(CLOCK_GATING_BUILD)/mutant_14/run/vvp.log)" = 6
	test "$$(grep -c '^bank_clk\[[0-5]\] .* ran at [1-9]' $(CLOCK_GATING_BUILD)/mutant_14/run/vvp.log)" = 6

# The top's bench must reject a March C- that ends after its first element. The
# mutant's final contents and BIST_FAIL are right, so only its length shows.
.PHONY: bist-march-fails
BIST_MARCH_BUILD ?= $(BUILD)/bist_march
BIST_MARCH_LOG = $(BIST_MARCH_BUILD)/signoff/bench/run.test=regport_bist.log
bist-march-fails:
	python3 tests/cases/make_rtl_mutant.py --mutant bist_march_end --out $(BIST_MARCH_BUILD)/mutant
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  rtl = sys.argv[1] + "/rtl"; \
	  design["files"] = [rtl + name[len("rtl"):] for name in design["files"]]; \
	  design["inc"] = [rtl]; \
	  design["bench"]["inc"] = [rtl]; \
	  design["bench"]["plusargs"] = ["+test=regport_bist"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $(BIST_MARCH_BUILD)/mutant $(BIST_MARCH_BUILD)/design.json
	set -o pipefail; ! signoff run signoff/iso_engine.toml -D design_json=$(BIST_MARCH_BUILD)/design.json -j 4 \
	  --only design,bench --out $(BIST_MARCH_BUILD)/signoff | tee $(BIST_MARCH_BUILD)/signoff.log
	grep -q '^PASS  design' $(BIST_MARCH_BUILD)/signoff.log
	grep -q '^BENCH FAIL$$' '$(BIST_MARCH_LOG)'
	grep -q 'March C-: done seen .* before 645 clk cycles' '$(BIST_MARCH_LOG)'
	! grep '^ERROR' '$(BIST_MARCH_LOG)' | grep -v 'March C-: '

include flow/common/stamps.mk
include flow/iso_tile/iso_tile.mk
include flow/iso_engine/iso_engine.mk
include flow/handoff.mk
