# Sakata-ISO tower isolation engine

`iso_engine` finds isolated electromagnetic candidates in one 16-row eta band of the 72-tower phi
ring of a Level-1 calorimeter trigger. Each event arrives as 20 rows of 8-bit tower ET on a
288-bit bus, is written to six SRAM banks (twelve `RM_IHPSG13_1P_64x64_c2_bm_bist` macros), and is
scanned by six copies of the hardened tile `iso_tile`, one per 12-column phi strip. The top merges
the tiles' kept lists into the event's eight candidates. It is a hard macro on IHP SG13G2 at
140 MHz, with a 40 MHz slow-control register port, full scan and a March C- memory test.

![Placed top level](runs/iso_engine_placed.png)

The design is **not signed off**. The tile `iso_tile` is routed to GDS and its own sign-off run
gives SIGNOFF PASS (run tile-route-4, recorded in `runs/signoff.csv`; picture in
`runs/iso_tile_routed.png`). The top is placed and globally routed but misses timing by several
nanoseconds, so it has no clock tree, routing, GDS or sign-off run yet (see Status).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event rate | one event every 63 cycles or faster | every 40 cycles (back to back) | sign-off bench, `test=back_to_back` |
| Latency, last tower beat to last candidate beat | at most 22 cycles (42 at four lanes) | 22 (42 at four lanes) | sign-off bench, `test=workload`; `tests/four_lanes.sh` |
| Seed positions per tile per cycle | 4 to 6 | 6 | tile-synth-1 |
| Tile cells (plan: about 17,000) | | 15,290 synthesised, 17,391 placed | tile-synth-1, tile-route-4 |
| Top's own cells (plan: about 12,000) | | 12,327 | tile-synth-1 record |
| Tile outline | 1:2, 58% starting utilization, pins on one long edge | 869.76 x 434.70 um, 58.01%, all pins south | tile-place-1 |
| Tile timing, routed | setup at slow, hold at fast, 5% OCV | setup +0.186 ns, hold +0.040 ns | tile-route-4 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | tile-route-4 |
| Tile clock insertion (its share of 5.1 ns: 1.5 ns) | at most 1.5 ns | 1.29 ns with the sign-off's clk driver | tile-route-4 |
| Tile static IR drop (its share of 3%: 2.0%) | at most 2.0% | 0.055% | tile-route-4 |
| Top outline | square | 2,336.04 um square, not fixed | top-place-10 |
| Top setup slack, placed, slow corner | within 5% of 7.14 ns (-0.36 ns) | -8.35 ns (-9.13 ns at global route) | top-place-10 |
| Top global-route overflow | none | 59 | top-place-10 |
| Clock insertion delay through the hierarchy | at most 5.1 ns | not measured (no top clock tree) | |
| Idle power | at most 15% of full load | not measured | |
| Top static IR drop | at most 1.0% | not measured | |

Figures from placement use ideal clocks and placement-estimated parasitics. The runs are
recorded in [runs/runs.rst](runs/runs.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its unit tests |
| `tests/` | vector generator and vectors (`tests/cases/`), the tile unit test, the four-lane test |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) and the flow's own |
| `flow/` | ORFS configuration and Tcl hooks of each level (`flow/iso_tile`, `flow/iso_engine`, `flow/common`) |
| `scripts/` | the project's own checks (floorplan and scan targets, flow checks) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, KLayout, Python 3 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Test command

    make ci

It runs the model's unit tests, the vector check, the tile unit test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-lane test, the tile's flow through
global placement with its flow checks, the floorplan check (and its deliberate failure on a bad
tile), `signoff run --early` on the placed tile, and the four-state reset simulation with its
deliberate failures. Each step's log is in `build/steps/`; the
last line is a count of passed and failed steps. `.ci/run` installs what it needs and calls it.

## Building

| Target | Result |
|---|---|
| `make tile-place` | the tile through detailed placement (`build/iso_tile`) |
| `make tile-gds` | the tile through routing, fill and GDS |
| `make tile-views` | the tile's LEF, GDS and Liberty at slow, typical and fast |
| `make tile-picture` | the small picture of the routed tile in `runs/` |
| `make top-place` | the top through detailed placement (`build/iso_engine`) |
| `make top-groute` | the top's global route, for its congestion |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Status

Closed: the specification, interface and design review, the reference model, the RTL of both
levels at full size (`SEED_LANES` = 6), the testbench with ten runs and the four-lane test,
coverage and mutants at both levels (top: 28 of 30 and 18 of 20 control mutants caught),
constraints by mode, and the tile from RTL to a signed-off GDS.

Open, each with its reason in `signoff/pending`:
- the top level: its placed timing (-9.13 ns at global route, from the later merge stages, the
  tower_valid input into the sequencer and the test-mode reset tree) and its remaining overflow; no clock tree, routing,
  GDS or full sign-off run yet, so the outline is not fixed and RTL freeze is not declared;
- the checks of our own for flat timing, insertion delay through the hierarchy, idle power,
  clock-pin slew and TopMetal2 spacing, and the scan flush of the top's chains (the tile's two
  chains flush right with `make scan-flush`; the four-state reset simulation passes in CI);
- the top's `signoff run --early` is not in CI, because the top's synthesis reads the tile's
  Liberty view, which only the tile's full flow writes; by hand on the top's netlist it gives
  SIGNOFF PARTIAL;
- at four lanes, the event after a dropped partial event comes out after 43 cycles, one over 42;
- the top's flow stages are redone by file dates, not yet by content as the tile's are.

Known weaknesses that pass their bars: four of the top's drawn mutants survive the bench (bank gate
enable stuck open, which only costs power; the framer's slot index, which shows only at four lanes;
a tile accepting rows after row 19, which the top never sends; engine_idle ignoring a read command
in flight for one cycle), and three of the tile's drawn mutants survive at its level.
