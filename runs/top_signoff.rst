Sign-off runs of the top (top-route-6b, top-route-9)
====================================================

Full run on the flow's layout (top-route-9)
-------------------------------------------

We ran the whole of ``signoff/iso_engine.toml`` on top-route-9: the frozen
RTL, placed at a density of 0.50, early SRAM clocks, routed with no router
violations and no antenna violations, filled and streamed to GDS from the
base run's routed database, without the timing ECO (``runs/top_route.rst``).
Six jobs; about 25 minutes, DRC included.

The run ended in SIGNOFF FAIL, and the failures were only rows of the pending
list that had nothing left to hold: gatesim, routing, antenna, drc and lvs
pass on this layout, and those rows are removed. A second whole run with the
pending list so amended ended SIGNOFF OPEN: 27 checks pass; slack, clocks,
electrical and record stay open. What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on top-route-9
   * - slack, func
     - setup -1.657 ns at the slow corner, from ``u_merge/pair_23[112]`` to
       ``u_merge/final_list[184]``, 359 of 9,124 endpoints (TNS -110.6 ns);
       +0.93 ns at typical and +1.90 ns at fast. Hold -0.084 ns at the fast
       corner from ``scan_in[3]`` to the clock domain's reset synchroniser's
       scan input, 14 endpoints
   * - slack, shift
     - setup -0.26 ns from ``rst_n`` to the tiles' ``rst_n`` and recovery
       -0.12 ns to the register block's counters (56 endpoints), through test
       mode's reset bypass, within the 7.14 ns bound on an asynchronous input
   * - electrical
     - slow corner: 266 slew misses (worst 6.42 ns into
       ``u_merge/pair_01[54]``, limit 2.507 ns) and 159 capacitance misses
       (worst 824.5 fF on ``fanout8265``, limit 300 fF); fast corner: one
       slew miss on an SRAM data pin (0.458 ns against 0.38 ns)
   * - clocks
     - clock slew 159.3 ps against 150 ps at the typical corner on 8 of 3,242
       clock pins (``u_bank_4/command_addr``); port skew 0.32 ns against
       0.5 ns
   * - record
     - no signed-off run to record

Everything else passes, among it: gate simulation of the synthesized and
the final netlist (ten tests each), equivalence, crossings (813), LVS, the
kit's main DRC rules (590 rules, no marker), antenna rules, routing (no
opens, shorts or rule violations, 6.42 m of wire), power 74.85 mW on the
workload at the typical corner (55.51 mW in the SRAMs, 11.54 mW in the clock
network), static IR drop 0.244% (2.93 mV), and 107,689 cells over both
levels.

The setup misses are merge paths whose wires the router detoured: the
two-pin net ``u_merge/pair_01_next[54]`` spans 517 um between its pins and
carries 0.60 pF on the flow's extraction, routed in 125 segments over
Metal2 to Metal5; placement estimated 0.09 pF for it. The sign-off's slow
corner also takes the extraction's capacitance times 1.12. These are the
misses that the timing ECO is for.

Our own checks on top-route-9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush (``make scan-flush-top``)
     - pass: seven chains, 11,870 flops with the tiles', 0s and 1s through
       each
   * - flat timing (``make flat-timing``)
     - fail: setup -1.66 ns (func, slow, 411 endpoints with the tiles' own),
       -1.86 ns in shift from ``rst_n`` into the tiles' control flops; hold
       -0.016 ns (slow) from bank 2's read register into tile 2, -0.069 ns
       (fast) from the merge into the sequencer's scan inputs; one driver
       without parasitics (``clock_gate_test_enable_or``)
   * - clock insertion delay (in flat timing)
     - fail: 3.01 to 5.92 ns at the slow corner, over 5.1 ns at flops inside
       the tiles; on ``u_tile_0``'s path its clock gate (sg13g2_slgcp_1)
       drives 163 fF to the tile's clock pin with 1.03 ns of slew and 0.85 ns
       of delay
   * - idle power (``make idle-power``)
     - 8.527 of 103.169 mW, 8.27% against 15%; the run fails on the one
       driven net without parasitics
   * - TopMetal2 spacing (``make topmetal2-spacing``)
     - pass: no violation
   * - strict antenna deck (``make strict-antenna``)
     - pass at both levels: no gate over a ratio of 200

First sign-off run of the top (top-route-6b)
--------------------------------------------

We ran the whole of ``signoff/iso_engine.toml`` on top-route-6b, a
development layout: top-route-4's global route taken through only two
detailed-routing passes (28,816 router violations left), with no antenna
repair after routing and no timing ECO, then filled and streamed to GDS. The
flow's own layout is top-route-7, which was not routed when this record was
written. The run was made with the results and synthesis folders pointed at
top-route-6b (``-D results=... -D synthesis=...``) and six jobs. It took
about 17 minutes, DRC included (the kit's main rules, as a release takes
them at this size).

Verdict and checks
~~~~~~~~~~~~~~~~~~

The run ends in SIGNOFF FAIL. Some of the failures were stale rows of the
pending list, written before any full run, and the others fall in two
groups: configuration gaps that the run found and that are now mended, and
misses of the layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on top-route-6b
     - Cause
   * - lock, design, bench, coverage, mutants
     - pass (lines 100%, branches 99.6%, mutants 96.7%, control 95%)
     -
   * - size, structure, placement, macros, grid, power, ir, corners,
       parasitics, sdc, constrained, exceptions, levels, goals
     - pass
     - static IR drop 0.26% (3.1 mV); power 73.6 mW, 55.4 mW of it in the SRAMs
   * - crossings
     - 813 crossings without an entry
     - the top's configuration listed none; now listed, and the check passes
       on the same netlist
   * - equiv, rtl
     - the tiles' scan inputs differ from synthesis
     - scan stitching rewires them; now held with ``scan_en`` in functional
       mode, and both checks pass on the same netlist
   * - gatesim
     - the synthesized netlist stops at start-up seed 3
     - tile 3's ``best_valid_single`` assertion at 296 ns in every test; the
       tiles run as RTL there, the top's reset started low and never fell,
       and the shut tile gates kept the tiles from any clear; the tile gates
       now open during reset
   * - routing, drc, lvs, antenna
     - 28,816 router violations, 5,406 DRC markers, 1,253 shorts, 88 antenna nets
     - the unfinished routing
   * - slack
     - setup -2.18 ns, hold -0.059 ns (fast)
     - merge paths detoured round the unfinished routing; no ECO
   * - slack, shift mode
     - -0.37 ns from ``rst_n`` to a tile's reset pin, recovery -0.18 ns
     - test mode takes ``rst_n`` past the synchronisers to every flop, within
       the specification's 7.14 ns bound on an asynchronous input; the
       unfinished routing and no ECO
   * - clocks
     - clock slew 169 ps against 150 ps at the typical corner
     - four of bank 3's read register flops
   * - electrical
     - 159 slew and 113 capacitance misses at the slow corner
     - long nets, with no repair after routing
   * - record
     - no row
     - no signed-off run yet

Lines from the run::

    FAIL  setup/func/slow_1p08V_125C: -2.1779 ns, u_merge/behind_23_45[0]$_DFF_P_/Q to u_merge/final_list[142]$_DFF_P_/D; 321 of 9124 endpoints miss
    FAIL  hold/func/fast_1p32V_m40C: -0.059427 ns, u_framer/row_upper[114]$_DFF_P_/Q to u_merge/cand_phi[0]$_DFF_PN0_/SCD; 17 of 9120 endpoints miss
    FAIL  setup/shift/slow_1p08V_125C: -0.36877 ns, rst_n to u_tile_4/rst_n; 4 of 7370 endpoints miss
    fail unlisted/func: 813 crossings with no [[crossing]] entry

After the two configuration changes, ``--only crossings,equiv`` and
``--only rtl`` on the same layout left only the stale pending rows.

Our own checks on the same layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush (``scan_flush.py --level iso_engine``)
     - 7 of 7 chains right, 11,870 scan flops with the tiles'
   * - TopMetal2 spacing
     - no violation
   * - Flat timing, whole hierarchy
     - func slow setup -2.18 ns, fast hold -0.059 ns, equal to the top's
       run; shift slow -1.78 ns from ``rst_n`` into the tiles' control flops
   * - Clock insertion delay through the hierarchy (limit 5.1 ns)
     - 2.89 to 4.38 ns at the slow corner
   * - Idle power
     - 6.847 of 102.340 mW, 6.69% against 15%, standard cells at the typical corner
   * - Strict antenna deck
     - 258 gates over a ratio of 200 (45 of them at 220 or below, worst 741), 14 minutes

Flat timing and idle power both fail on one driver without parasitics,
``clock_gate_test_enable_or``. The scan swap adds that OR of ``scan_en`` and
``test_mode`` for clock gates whose test enable is tied, but the top's gates
take theirs in the RTL, so at the top it drives nothing and its net is never
routed. The timing ECO stage now removes it.

Flat timing shows what the level-by-level run cannot: in shift, test mode
passes ``rst_n`` straight to every flop, and the path continues inside the
tiles to their control flops::

    shift slow_1p08V_125C setup_path_1 -1.7750 rst_n -> u_tile_1/u_control.list_insert$_DFF_PN0_/RESET_B

The specification bounds every asynchronous input at 7.14 ns, also in
shift, and a bound of one shift period (50 ns) fails its limit. The path must
therefore be met in the layout: the top's share of it runs through the flow's
reset buffering, which top-route-6b never repaired after routing, and the
tile's share is fixed by the signed-off tile (its SDC gives ``rst_n`` 4.0 ns
after the clock).

Gate simulation at start-up seed 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate simulation starts registers without a reset from random values,
and the tiles run as their RTL inside the top's netlist. At seed 3 the top's
reset synchroniser started at 0, so its output was low from time zero and
never fell, and the tiles' edge-triggered clears never fired. The tile
clock gates were shut through the whole reset, so no clock edge cleared
them either. Tile 3 kept its random state (``list_final`` and
``best_valid`` at 1) until its clock first ran at 289 ns, and at 296 ns
``best_valid`` stayed high for a second cycle. The final netlist passes at
seeds 1 to 3 only because its flops have other names and so other start
values: over seeds 1 to 200 the synthesized netlist failed 26 times and the
final one 25. In silicon the clears act on the level and the tiles are
cleared for the whole reset. With the tile gates open during reset (commit
b8d82f7) a patched copy of the synthesized netlist passed all 40 runs and
200 of 200 workload seeds.
