# Sakata-ISO tower isolation engine

`iso_engine` finds isolated electromagnetic candidates in one 16-row eta band of the 72-tower phi
ring of a Level-1 calorimeter trigger. Each event arrives as 20 rows of 8-bit tower ET on a
288-bit bus, is written to six SRAM banks (twelve `RM_IHPSG13_1P_64x64_c2_bm_bist` macros), and is
scanned by six copies of the hardened tile `iso_tile`, one per 12-column phi strip. The top merges
the tiles' kept lists into the event's eight candidates. It is a hard macro on IHP SG13G2 at
140 MHz, with a 40 MHz slow-control register port, full scan and a March C- memory test.

**The design is not signed off.** Release 1.0 is the release run release-1.0 (commit 258183f,
`runs/release.rst`, release note in `doc/release_notes.rst`). Its tile `iso_tile` is signed off
(SIGNOFF PASS). Its top `iso_engine` is routed to GDS with no router violations but ends SIGNOFF
FAIL: the routing, antenna and DRC checks fail and slack, clocks and electrical are open.

Since the release, top-route-20 (top-route-19's placement and clock tree, synthesised at commit
071203e, global route with the per-layer capacitance fitted to the routed top's extraction, commit
e2f7a73, no timing ECO) routes every signal on Metal2 to Metal5; its routing, DRC, LVS and levels
checks pass. Global route now sees the timing that sign-off gives (Metal5 extracts at 2.3 times the
kit's figure), and the memory-test paths are met. Its antenna, slack, clocks and electrical checks
are open, and its record check fails against the release run's figures in `runs/signoff.csv`
(`runs/top_closure.rst`). Most of its worst misses sit on 106 nets that the last global route sent
far round; top-route-21 routes those again alone (`global_route_detours.tcl`) and signs off at
-1.080 ns of setup (TNS -23.13 ns, all in the merge) and -0.033 ns of hold at the fast corner, with
routing, DRC, LVS, levels, power and IR passing and antenna (250 nets), slack, clocks and
electrical (31 slew, 18 capacitance misses at slow) open. The timing ECO's
changed nets now get guides near their paths (eco-18e: -3.34 ns against -17.46 ns), but its
result still times worse than its base run and is not the final layout.

top-route-24 (commit 8d6ebca) adds a diode beside every input of a tile or SRAM and every gate
behind a macro output at placement, and a cleanup stage after detailed routing that gives the
nets the router leaves in violations new guides and routes them again. It signs off at -1.568 ns
of setup (TNS -37.56 ns, 88 endpoints in the merge) and -0.024 ns of hold at the fast corner, with
routing, DRC, LVS, levels, power and IR passing and antenna (192 nets), slack, clocks (155.93 ps on
1 pin) and electrical (28 slew, 25 capacitance misses at slow) open. The strict antenna check
still finds 2 gates over the ratio inside bank 0's upper SRAM (694.5 on Metal4) besides 495 in
standard cells, and the floorplan check finds 55 gates that the repairs after placement put
behind macro outputs with no diode within 75 um and bank 5's lower SRAM `A_BIST_DIN[14]` with its
diode 210.3 um away (`runs/top_closure.rst`).

**The flow at the head of main has not been laid out to the end; the last finished layout is
top-route-24 (commit 8d6ebca), and the figures above and in the tables are of that layout or
earlier runs.** From commit 261c211 the macros' diodes go into free row space beside their pins
and gates and are placed again after the global route's last repair, and up to three antenna
rounds follow the route cleanup. From commit 25cad8a those rounds judge the SRAM inputs with
half the ratio left to the SRAM's own wire, from commit ea0c5f5 each repair's cells are
legalised before the diodes go in, and from commit d9ed5a4 the diode keeps no padding of its own,
so that it finds room beside gates in packed blocks. top-route-26 (261c211 with 25cad8a's route stage) routed to no
violations in 17 passes (1 h 14 min at 8 threads) and was stopped in its first route antenna
round, where judging the SRAM pins with their own wire put 2 more nets over the ratio than the
abstracts do. top-route-27 (ea0c5f5) was placed and routed globally (1 h 44 min, against 3 h 30
min for top-route-26) and has not been routed in detail. Both global-routed databases fail
`macro_diodes` on gates in the packed unit-buffer block south of tile 1 (1 and 3 gates, 75.1 to
80.6 um from their diodes), where a diode with the padding of every legalisation found no
room nearer; d9ed5a4 is laid out only through the clock tree, where its placed top passes
`macro_diodes` (`runs/top_closure.rst`). Until a layout of that flow signs off,
the gates and pins listed above stay listed, and no figure of the new flow replaces one of
top-route-24. The open targets, each with its row in `signoff/pending`:

| Target | release-1.0 | top-route-20 | Cause |
|---|---|---|---|
| Top routing layers (signals on Metal1 to Metal5) | 799 nets on TopMetal1 and TopMetal2, one TopMetal1 spacing marker | met: Metal2 to Metal5 only, routing and DRC checks pass (as top-route-18) | the flow routed signals on the top metals from top-route-13 to release-1.0; commit c7dccbf returned to Metal5 |
| Setup at the slow corner | -2.143 ns (TNS -51.2 ns, 122 endpoints), the worst paths in the merge | -1.598 ns (TNS -34.06 ns, 85 endpoints), all in the merge (top-route-19: -2.040 ns; top-route-21: -1.080 ns, TNS -23.13 ns, 73 endpoints) | global route laid single nets millimetres round crowded gcells (106 on top-route-20's last route); top-route-21 routes them again alone; the rest is for the timing ECO |
| Hold | met in sign-off (+0.035 ns at the fast corner) | -0.174 ns at the fast corner on 61 endpoints (bank 1's `compare_check` to `bist_fail`), -0.118 ns at typical (top-route-21: -0.033 ns at fast on 7 SRAM data inputs, met at typical and slow) | `bist_fail` is clocked through a tree net that the last global route sent 3.1 mm round for 0.75 mm |
| Antenna ratio | 235 nets over it | 236 nets over it | the nets go to the ECO's antenna rounds, which take them to none (eco-18b), while the ECO's result is not the final layout |
| Slew and capacitance | 249 slew and 118 capacitance misses at the slow corner, three SRAM data pins over 0.38 ns at the fast corner | 95 slew and 40 capacitance misses at the slow corner | most on the nets that the last global route sent far round |
| Clock-pin slew (150 ps at the typical corner) | 82 ps | 239.11 ps on 1 of 3,242 pins (`u_merge/entry[439]`; top-route-19: 163.88 ps) | the tree builder left that register on a branch buffer's net of 1.24 mm instead of a leaf; the tree stage does not yet correct it |
| Port-register clock spread (0.5 ns) | 0.533 ns on `clk` | met | ten of the 756 port registers were clocked early under small gated trees; from commit 097949e each early group gets a delay cell after the tree |
| Strict antenna check (our own) | 614 gates over the ratio in the top's GDS, 2 at 201.1 in the tile's | 643 gates in the top's GDS (worst 965.1), the same 2 in the tile's | the unrepaired antenna nets; the tile's two gates are 0.6% over |

Met in release-1.0: the clock insertion delay (3.96 ns against 5.1 ns), the reset through test
mode's bypass (+1.00 ns flat), idle power (7.73% against 15%), static IR drop (0.147%), the scan
flush and the TopMetal2 spacing. Met again on top-route-19: the clock insertion delay (4.35 ns,
flat timing), the reset bypass (+0.653 ns flat), idle power (8.07% at the typical corner, 8.09% at
the slow), the scan flush (7 chains) and the TopMetal2 spacing. On top-route-20 the clock
insertion (4.74 ns) and idle power (8.24% typical, 8.26% slow) are met, and the reset bypass in
shift misses by 0.105 ns flat (tile 1's control flops).

![Routed top level, run top-route-24](runs/iso_engine_routed.png)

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
| Latency, last tower beat to last candidate beat | at most 22 cycles (42 at four lanes) | 22 (42 at four lanes with complete events' last beats at least 60 cycles apart, also with a dropped partial event between them) | sign-off bench, `test=workload`; `tests/four_lanes.sh` (workload, back_to_back, framing) |
| Seed positions per tile per cycle | 4 to 6 | 6 | tile-synth-1 |
| Tile cells (plan: about 17,000) | | 15,290 synthesised, 17,409 placed | tile-synth-1, tile-route-5 |
| Top's own cells (plan: about 12,000) | | 12,327 at the first synthesis | tile-synth-1 record |
| Tile outline | 1:2, 58% starting utilization, pins on one long edge | 869.76 x 434.70 um, 58.01%, all pins south | tile-place-1 |
| Tile timing, routed | setup at slow, hold at fast, 5% OCV | setup +0.182 ns, hold +0.031 ns | tile-route-5, release-1.0 sign-off |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | tile-route-5, release-1.0 |
| Tile clock insertion (its share of 5.1 ns: 1.5 ns) | at most 1.5 ns | 1.30 ns with the sign-off's clk driver | tile-route-5, release-1.0 sign-off |
| Tile static IR drop (its share of 3%: 2.0%) | at most 2.0% | 0.051% | tile-route-5, release-1.0 sign-off |
| Top outline | square | 2,336.04 um square (read channel 110 um, bank channel 85 um, spine 541.9 um) | top-route-1 |
| Top's own cells, with the rank merge | | 25,712 synthesised; 42,514 placed with the tree, repairs and diodes; 107,689 with the tiles | release-1.0, sign-off |
| Top placement | within 5% of 7.14 ns (-0.36 ns) at the slow corner | density 0.50, cells padded by two sites a side, merge stages in regions by their data flow; WNS -0.04 ns (TNS -0.22 ns) with ideal clocks; densest 50 um bins 0.148 signal pins per um2 | top-route-11 |
| Top detailed routing | no violations | no violations after 9 passes in 42 min at 8 threads (39,005 after the first pass), without the router's antenna rounds: 236 nets over the antenna ratio; top-route-21, with the detoured nets routed again: 15 passes, 1 h 34 min; top-route-24: 17 passes (2 h 25 min) left 19 violations at tile 1's corner, which the cleanup stage routed to none | top-route-20, top-route-21, top-route-24 |
| Top routing layers | Metal1 to Metal5 for signals | Metal2 to Metal5 only; sign-off's routing and DRC checks pass (release-1.0: 799 nets on TopMetal1 and TopMetal2) | top-route-20, sign-off |
| Top timing, routed | setup at slow, hold at fast, 5% OCV | setup -1.598 ns (TNS -34.06 ns, 85 endpoints), typical +1.449 ns, fast +2.310 ns; hold -0.174 ns (fast, 61 endpoints), -0.118 ns (typical), -0.047 ns (slow); shift: setup +1.254 ns, hold -0.174 ns (fast); no timing ECO. top-route-21 at sign-off: setup -1.080 ns (TNS -23.13 ns, 73 endpoints), typical +1.409 ns, fast +2.278 ns; hold -0.033 ns (fast, 7 endpoints); shift setup +1.219 ns, hold +0.041 ns | top-route-20 and top-route-21, sign-off |
| Top timing on the flow's extraction at sign-off's RC corners | | built tree -0.22 ns, hold +0.05 ns; routed -1.55 ns (TNS -17.2 ns), hold +0.034 ns | release-1.0 |
| Top timing at global route, sign-off's RC corners | | with the fitted layer capacitance: the first full route -9.66 ns, -0.09 ns after the last repair, -3.49 ns (TNS -81.0 ns) on the last route's guides, whose 106 detoured nets top-route-21 routes again (on top-route-19's guides the kit's figures read +0.13 ns on a path that sign-off timed at -2.04 ns, the fitted ones -2.08 ns) | top-route-20 |
| Top global-route overflow | none | none on the last route, on Metal2 to Metal5 | top-route-18 |
| Clock insertion delay through the hierarchy | at most 5.1 ns | 2.92 to 4.74 ns at the slow corner (the latest on bank 1's `bist_fail` behind a detoured clock net) | top-route-20, `make flat-timing` |
| Idle power | at most 15% of full load | 8.24% at the typical corner (8.211 of 99.591 mW), 8.26% at the slow corner; standard cells with the clock network, the bench's idle stretch against its load window (6.89% with the SRAMs) | top-route-20, `make idle-power` |
| Top static IR drop | at most 1.0% | 0.147% (1.76 mV) | release-1.0, sign-off |
| Top power, full load and idle | | typical: 119.12 mW at full load (cells 51.41, clock network 48.19, SRAMs 19.54), 8.21 mW idle; slow: 99.47 and 6.59 mW. Over the whole workload run the sign-off gives 73.55 mW at the typical corner | top-route-20, `make idle-power` and sign-off |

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
placement on the tile's committed views (`views/iso_tile`), its flow check with each sign-off
mode's constraints and its floorplan check (outline, pin sides, macro orientation, keep-outs, macro diodes, scan
chains and their clocks, routing and supply layers), each with its deliberate failure on a bad copy
of the placed top, `signoff run --early` on it, the
four-state reset simulation and the clock-gating test with their deliberate failures, the top's
bench on a copy of the RTL whose March C- ends early (`bist-march-fails`, about 2.5 minutes in
run bist-march-1), the TopMetal2 spacing and strict
antenna checks on their passing and failing test layouts, and the route antenna stage's SRAM pin
models on a routed test net (`macro-pin-models`: over the ratio with the diode joined above the
run, under it with the diode joined on the run's layer, and a stop on models that differ from the
LEF's). Each step's log is in `build/steps/`; the last line is a count of passed and failed steps.
`.ci/run` installs what it needs and calls it; a clean clone of commit d9ed5a4 passed its 21 steps
in about 23 minutes.

## Building

| Target | Result |
|---|---|
| `make tile-place` | the tile through detailed placement (`build/iso_tile`) |
| `make tile-gds` | the tile through routing, fill and GDS |
| `make tile-views` | the tile's LEF, GDS and Liberty at slow, typical and fast |
| `make tile-picture` | the small picture of the routed tile in `runs/` |
| `make top-place` | the top through placement and its setup repair (`build/iso_engine`) |
| `make top-groute` | a trial global route of the placed top, with its overflow by region |
| `make tile-ci`, `make top-ci`, `make tile-check-floorplan`, `make top-check-floorplan` | the flow check and the floorplan and scan targets on each level's placement (`TILE_CHECK_DB`, `TOP_CHECK_DB` name another database); the top's have `-fails` targets, the tile's floorplan check too |
| `make top-gds` | the top through the clock tree, global and detailed routing, fill and GDS; `make top-eco` runs the timing ECO's four stages on the routed top (flow variant `eco`), and `TOP_FINAL_VARIANT=eco` finishes its result instead |
| `make top-routed-picture` | the small picture of the routed top in `runs/` |
| `make top-views`, `make handoff`, `make handoff-check` | the top's LEF and Liberty at each corner; the hand-off set of both levels with its manifest in `build/handoff`, and its views checked against the layout (`doc/handoff.rst`) |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, then the checks of our own |
| `make flat-timing`, `scan-flush`, `scan-flush-top`, `idle-power`, `topmetal2-spacing`, `strict-antenna`, `four-state`, `clock-gating` | the checks of our own; each has a `-fails` target that shows it rejecting a bad input, and `make bist-march-fails` shows the bench rejecting a March C- cut short |

Each stage is redone when the content of its inputs changes (`flow/common/stamps.mk`), not their
dates. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Status

Closed: the specification, interface and design review, the reference model, the RTL of both
levels at full size (`SEED_LANES` = 6, frozen at b8d82f7), the testbench, the four-lane test,
coverage and mutants at both levels, constraints by mode, the tile from RTL to a signed-off GDS
(tile-route-5, signed off again in release-1.0), and the top through placement, clock tree, global
and detailed routing to GDS (top-route-9, release-1.0).
The flow times at sign-off's RC corners at every stage, and each view is written from its own
corner's SPEF. The hand-off set of release-1.0 builds from a clean checkout, with its manifest in
`runs/release-1.0_manifest.tsv`, and its pin checks pass at both levels (`doc/handoff.rst`).

Open, each with its figure and cause in `signoff/pending` and the runs in `runs/release.rst` and
`runs/top_closure.rst`:
- the top's routing layers. From top-route-13 to release-1.0 the flow routed signals on TopMetal1
  and TopMetal2, which the specification keeps for the grid. Commit c7dccbf returns the top to
  Metal2 to Metal5, on which global route reads -9.38 ns before the electrical repair and
  -0.47 ns after it, in a new session (top-route-17), so the top's timing has to be closed again
  within those layers;
- the top's timing after routing (release-1.0: -2.143 ns). The repairs at global route now work
  on full routes, and the last diodes and the last full route have sessions of their own, since
  a full route in the session that placed the diodes read -1.66 ns where a new session read
  -0.13 ns on the same database. That flow (commit c2b6267) ends global route at -0.31 ns on the
  top metals (top-route-16) and has not been routed in detail. A handful of full gcells at the
  spine's edges remain the cause of what the full routes take back, and detailed routing spent
  most of its passes on the spine's west edge level with bank 1;
- antennas on the top (235 nets). The global route's diodes do not hold through the next full
  route, and the router's own rounds did not converge, so from commit 258183f the nets over the
  ratio stay open after detailed routing;
- the timing ECO (`flow/iso_engine/eco_repair.tcl` and the stages after it) routes only the nets
  that it changes and routes clean on a routed top, and its antenna rounds take every net under
  the ratio (eco-18b, whose sign-off antenna check passed). Its changed nets now get guides on
  the kept wires without the layer derates, which took its result from -17.46 ns to -3.34 ns
  (eco-18e), still worse than its base run; its repair estimates the nets it changes before they
  are routed, and some of its new buffers come out too small for their routed loads. It is not
  the final layout;
- global route's estimates: from commit e2f7a73 they use per-layer capacitance fitted to the
  routed top's extraction (`make top-layer-rc-fit`), and now agree with sign-off; each full route
  still sends a different few nets far round, which `global_route_detours.tcl` routes again;
- the release is not signed off (`doc/release_notes.rst`). The steps of release-1.0 on its
  critical path took about five and a half hours, 2 h 44 min of them in the top's detailed
  routing.

Known weaknesses: mutant 14 (a bank clock gate held open) survives the sign-off bench, since it
shows at no port; our own `make clock-gating` catches it. Mutant 106 and three tile mutants
survive too, with the reasons in `runs/mutants.rst`. The views' boundary timing differs from the
layout's on inputs with long wires inside the block (`doc/handoff.rst`).

