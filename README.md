# Sakata-ISO tower isolation engine

`iso_engine` finds isolated electromagnetic candidates in one 16-row eta band of the 72-tower phi
ring of a Level-1 calorimeter trigger. Each event arrives as 20 rows of 8-bit tower ET on a
288-bit bus, is written to six SRAM banks (twelve `RM_IHPSG13_1P_64x64_c2_bm_bist` macros), and is
scanned by six copies of the hardened tile `iso_tile`, one per 12-column phi strip. The top merges
the tiles' kept lists into the event's eight candidates. It is a hard macro on IHP SG13G2 at
140 MHz, with a 40 MHz slow-control register port, full scan and a March C- memory test.

![Routed top level, run top-route-9](runs/iso_engine_routed.png)

The design is **not signed off**. The tile `iso_tile` is routed to GDS and its own sign-off run
gives SIGNOFF PASS (run tile-route-4, recorded in `runs/signoff.csv`, and again at the RTL freeze;
picture in `runs/iso_tile_routed.png`). The top (run top-route-9) is routed to GDS with no
router, DRC, LVS or antenna violations. Its whole sign-off run misses on timing (setup by 1.66 ns
on merge paths, hold by 0.084 ns), on slew and capacitance of long nets, and on clock slew at eight
clock pins (159 ps against 150 ps); the other checks pass, the gate simulation of both netlists
too. The timing ECO that should repair them does not yet route its repair, so the
top is finished without it (`runs/top_route.rst`, `runs/top_signoff.rst`, picture in
`runs/iso_engine_routed.png`). See Status.

## RTL freeze

The RTL is frozen at commit b8d82f7. Its last two changes came from this pass: the four-lane
handling of a dropped event (0cf15a3, which leaves the six-lane netlist unchanged) and tile clock
gates that stay open during reset (b8d82f7, for the gate simulation in the top's first full
sign-off run). The outline figures for the floorplan are:

| Level | Outline | Area | Basis |
|---|---|---|---|
| `iso_tile` | 869.76 x 434.70 um | 0.378 mm2 | 58.01% measured starting utilization (tile-place-1), 1:2 |
| `iso_engine` | 2,336.04 x 2,336.04 um | 5.457 mm2 | square, from the tile and SRAM outlines, read channel 110 um, bank channel 85 um, spine 541.9 um (top-route-1) |

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event rate | one event every 63 cycles or faster | every 40 cycles (back to back) | sign-off bench, `test=back_to_back` |
| Latency, last tower beat to last candidate beat | at most 22 cycles (42 at four lanes) | 22 (42 at four lanes, also right after a dropped event) | sign-off bench, `test=workload`; `tests/four_lanes.sh` (workload, back_to_back, framing) |
| Seed positions per tile per cycle | 4 to 6 | 6 | tile-synth-1 |
| Tile cells (plan: about 17,000) | | 15,290 synthesised, 17,391 placed | tile-synth-1, tile-route-4 |
| Top's own cells (plan: about 12,000) | | 12,327 at the first synthesis | tile-synth-1 record |
| Tile outline | 1:2, 58% starting utilization, pins on one long edge | 869.76 x 434.70 um, 58.01%, all pins south | tile-place-1 |
| Tile timing, routed | setup at slow, hold at fast, 5% OCV | setup +0.186 ns, hold +0.040 ns | tile-route-4 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | tile-route-4 |
| Tile clock insertion (its share of 5.1 ns: 1.5 ns) | at most 1.5 ns | 1.29 ns with the sign-off's clk driver | tile-route-4 |
| Tile static IR drop (its share of 3%: 2.0%) | at most 2.0% | 0.055% | tile-route-4 |
| Top outline | square | 2,336.04 um square (read channel 110 um, bank channel 85 um, spine 541.9 um) | top-route-1 |
| Top's own cells, with the rank merge | | 25,742 synthesised (merge 11,458) | top-route-1 |
| Top setup slack, placed, slow corner | within 5% of 7.14 ns (-0.36 ns) | -0.01 ns (TNS -0.01 ns) | top-route-1 |
| Top setup and hold after the clock tree | | +0.08 ns, +0.05 ns (repair margins 0.1 and 0.05 ns) | top-route-1 |
| Top global-route overflow | none | none (30% of the derated tracks in use) | top-route-1 |
| Top placement density | | 0.50: the merge fills the spine (0.11 signal pins per um2 in its densest 50 um bin, 0.27 at 0.60) | top-route-7 |
| Top global-route overflow at density 0.50 | none | none (36% of the derated tracks in use) | top-route-7 |
| Top detailed routing | no violations | no violations after ten passes (22 minutes) and no antenna violations after three repair rounds; sign-off: 0 DRC markers, LVS and antenna rules met | top-route-9 |
| Top timing, routed | setup at slow, hold at fast, 5% OCV | setup -1.657 ns (TNS -110.6 ns, merge paths), hold -0.084 ns; no timing ECO, since the ECO stage does not yet route its repair | top-route-9 |
| Clock insertion delay through the hierarchy | at most 5.1 ns | 3.01 to 5.92 ns at the slow corner: over the limit at flops inside the tiles, whose clock gates drive the tiles' clock pins unbuffered | top-route-9, `make flat-timing` |
| Idle power | at most 15% of full load | 8.27% (8.527 of 103.169 mW, standard cells, typical corner); the check fails on one unloaded OR gate without parasitics | top-route-9, `make idle-power` |
| Top static IR drop | at most 1.0% | 0.244% (2.93 mV) | top-route-9, sign-off |
| Top power, workload at the typical corner | | 74.85 mW (55.51 mW of it in the SRAMs) | top-route-9, sign-off |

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
| `views/` | the tile's abstract and timing views, generated by `make tile-views` |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, KLayout, Python 3 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Test command

    make ci

It runs the model's unit tests, the scan tracer's unit tests, the vector check, the tile unit
test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-lane test,
the tile's flow through global placement with its flow checks, the floorplan check (and its
deliberate failure on a bad tile), `signoff run --early` on the placed tile, the top's flow through
placement on the tile's committed views (`views/iso_tile`) and `signoff run --early` on it, the
four-state reset simulation with its deliberate failures, and the TopMetal2 spacing and strict
antenna checks on their passing and failing test layouts. Each step's log is in `build/steps/`; the last line is a count of
passed and failed steps. `.ci/run` installs what it needs and calls it; a clean clone took about
21 minutes.

## Building

| Target | Result |
|---|---|
| `make tile-place` | the tile through detailed placement (`build/iso_tile`) |
| `make tile-gds` | the tile through routing, fill and GDS |
| `make tile-views` | the tile's LEF, GDS and Liberty at slow, typical and fast |
| `make tile-picture` | the small picture of the routed tile in `runs/` |
| `make top-place` | the top through placement and its setup repair (`build/iso_engine`) |
| `make top-groute` | a trial global route of the placed top, with its overflow by region |
| `make top-gds` | the top through the clock tree, global and detailed routing, the timing ECO (flow variant `eco`), fill and GDS |
| `make top-routed-picture` | the small picture of the routed top in `runs/` |
| `make top-views`, `make handoff` | the top's LEF and Liberty at each corner; the hand-off set (GDS, LEF, Liberty, netlists, SPEF, SDC of both levels) in `build/handoff/iso_engine` |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, then the checks of our own |
| `make flat-timing`, `scan-flush`, `scan-flush-top`, `idle-power`, `topmetal2-spacing`, `strict-antenna`, `four-state` | the checks of our own; each has a `-fails` target that shows it rejecting a bad input |

Each stage is redone when the content of its inputs changes (`flow/common/stamps.mk`), not their
dates. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Status

Closed: the specification, interface and design review, the reference model, the RTL of both
levels at full size (`SEED_LANES` = 6, frozen at b8d82f7), the testbench with ten runs and the
four-lane test (now with the framing run), coverage (in CI through the sign-off command: 100% of
lines and 99.6% of branches at the top, no exclusions) and mutants at both levels (top: 29 of 30 and
19 of 20 control mutants caught), constraints by mode, the tile from RTL to a signed-off GDS
(SIGNOFF PASS again at the RTL freeze), and the top through placement, clock tree (with the SRAMs
clocked early, as planned), global route without overflow and detailed routing with no router,
DRC, LVS or antenna violations, finished to GDS (top-route-9), with its LEF, its Liberty views
(one corner a session) and the hand-off set built from it (`make handoff`). The top's early
sign-off run and its flow through placement are in CI.

Open, each with its reason in `signoff/pending`:
- the top's timing. Its whole sign-off run on top-route-9 (`runs/top_signoff.rst`) ends SIGNOFF
  OPEN, with 27 checks passed. It misses setup
  by 1.66 ns on merge paths whose wires the router detoured (up to 0.6 pF on a 517 um two-pin
  net), hold by 0.084 ns, the slew and capacitance limits on those long nets, the reset bypass in
  shift (-0.26 ns), and clock slew at eight clock pins (159 ps against 150 ps). Every other check
  passes, the gate simulation of both netlists among them;
- the timing ECO (`make top-eco`), which should repair those misses on the routed database,
  does not yet route its repair: the router cannot read back some of its own wires, an incremental
  route of the changed nets did not end, and a full route of the repaired top stops when antenna
  repair congests the guides (DRT-0352). A sixth try, with more global-route iterations, ends its
  global route without overflow and gets past that stop. The tries are in `runs/top_route.rst`. The top is
  therefore finished from the base run (`TOP_FINAL_VARIANT = base`);
- the clock insertion delay reaches 5.92 ns (limit 5.1 ns) at flops inside the tiles: each tile's
  clock gate drives the wire to the tile's clock pin unbuffered;
- the checks of our own have each been seen to fail on a bad input (`make flat-timing-fails`,
  `scan-flush-fails`, `scan-flush-top-fails`, `idle-power-fails`, `topmetal2-spacing-fails`,
  `strict-antenna-fails`, `four-state-fails`) and have run on top-route-9: the scan flush
  (seven chains, 11,870 flops), TopMetal2 spacing and the strict antenna deck pass, idle power is
  8.27% of full load, flat timing shows the slack above and the insertion delay, and flat timing
  and idle power fail on one unloaded OR gate without parasitics, which only the ECO removes. Neither level's SDC limits clock-path slew, so no clock-pin slew measurement is due.

Known weaknesses that pass their bars: two of the top's drawn mutants survive the bench. One holds
the bank gate enable open, which only costs power and shows at no port. The other lets a tile take
rows after its row 19, which the top never sends; the tile unit test in CI now sends such rows and
fails on that mutant. Three of the tile's drawn mutants survive at its level.
