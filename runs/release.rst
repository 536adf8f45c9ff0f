Release run (release-1.0)
=========================

``make signoff`` was run from a clean clone of commit 6309ff9, with an empty
build folder (a link to an empty cache folder), an empty ``HOME``, only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``LANG`` and ``TMPDIR``
in the environment, and the committed eight threads. It started at 07:48
UTC on a machine whose build cache was empty, so every stage ran.

.. list-table:: First part, commit 6309ff9
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - four-state
     - 1 s
     - pass
   * - tile-build (synthesis to GDS and views)
     - 22 min
     - pass
   * - tile-signoff
     - 15 min
     - SIGNOFF PASS (29 checks), setup +0.182 ns, hold +0.031 ns
   * - tile-utilization
     - 6 s
     - pass
   * - top-grt (synthesis to global route)
     - 115 min
     - built tree -0.22 ns (TNS -1.34 ns), hold +0.05 ns; end of global route -1.66 ns
       (TNS -7.94 ns), hold +0.02 ns, 212 nets over the antenna ratio
   * - top-route
     - stopped after 55 min
     - detailed routing at 41,356, 21,341 and 17,746 violations after its first three passes

The tile's lines, as the sign-off printed them::

    figures: ... setup_slack_ns=0.18187 hold_slack_ns=0.031497 timed_endpoints=6038 ...
    SIGNOFF PASS iso_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The run was stopped at 10:39 in detailed routing. Release-1's antenna round
after detailed routing had not converged in over an hour, the flow allows
five such rounds, and this run reached detailed routing with 212 nets over
the ratio, so it could not have ended within the working session. Commit
258183f leaves the router's antenna rounds out (``flow/iso_engine/backend.mk``,
section Detailed routing), and only the route stage's stamp changed with it.
``make signoff`` was started again at that commit at 10:40, in the same
checkout and build folder. The tile's build and the top's stages up to
global route were found up to date (4 s each), the tile's sign-off ran
again with the same result (16.5 min), and detailed routing started again
from the same global-route database at 10:57.

.. list-table:: Second part, commit 258183f
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - tile-signoff
     - 16.5 min
     - SIGNOFF PASS (29 checks), the same figures
   * - top-route, detailed routing
     - 2 h 44 min
     - no violations after 22 passes: 41,356, 21,341, 17,746, 3,493, 1,774, 1,258, 1,060,
       757, 379, 347, 147, 61, 57, 55, 51, 27, 27, 27, 13, 3, 3 and 0; 235 nets (263 pins) over
       the antenna ratio, not repaired
   * - top-gds (fill, final report, GDS)
     - 3.5 min
     - the flow's final timing on sign-off's RC corners: setup -1.55 ns (TNS -17.2 ns, 41
       endpoints), hold +0.034 ns; 146 slew, 63 capacitance and 190 fanout limits missed
   * - topmetal2
     - 3 s
     - pass
   * - top-signoff
     - 20 min
     - SIGNOFF FAIL: 24 checks pass; routing, antenna and drc fail; slack, clocks, electrical
       and record are open
   * - scan-flush
     - 19 min
     - pass, at both levels
   * - strict-antenna
     - 25 min
     - FAIL at both levels: the tile has 2 gates at a ratio of 201.1, the top 614 up to 1,891.3
   * - flat-timing
     - 5.5 min
     - FAIL: the tile alone passes; flat, setup -2.143 ns (func, slow, 119 endpoints) and hold
       -0.008 ns (fast, both modes, 2 endpoints); clock insertion 2.34 to 3.96 ns (limit 5.1 ns)
   * - idle-power
     - 10.5 min
     - pass: 7.73% at the typical corner and 7.75% at the slow corner

The passes after the fourth took 10 to 15 minutes each at two to three
threads' worth of processor time, on the violations at the west edge of the
spine level with bank 1. Of the 1,258 violations after the sixth pass, 910
lay within x 800 to 1,000 um and y 900 to 1,100 um, and 710 of all were on
Metal2.

The top's sign-off lines::

    FAIL  antenna      0 of 1 items passed, 487 s
    OPEN  electrical   7 of 19 items passed, 592 s
    OPEN  slack        38 of 39 items passed, 592 s
    FAIL  routing      4 of 6 items passed, 744 s
    FAIL  drc          3 of 4 items passed, 821 s
    OPEN  clocks       15 of 16 items passed, 845 s
    figures: ... synth_cells=25712 die_area_um2=5.4571e+06 core_area_um2=5.2088e+06
      cell_area_um2=5.8342e+05 wire_length_um=6.1829e+06 power_mw=72.558 period_ns=7.14
      setup_slack_ns=-2.1429 hold_slack_ns=0.035065 timed_endpoints=17389 ...
    SIGNOFF FAIL iso_engine (not signed off): 24 passed; failed: routing, antenna, drc;
      open: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

.. list-table:: The top's failing items
   :header-rows: 1

   * - Check
     - Item
   * - routing
     - 799 nets above Metal5, the specification's top routing layer (``bank_clk[0]`` on
       TopMetal1, ``best_et[114]`` on TopMetal2 and others), and one TopMetal1 spacing marker
       on ``row[185]`` at (892.94, 368.34) um. Signals have routed on both top metals since
       top-route-13; commit c7dccbf takes the top back to Metal2 to Metal5.
   * - drc
     - the same TopMetal1 marker (TM1.b, 1.64 um)
   * - antenna
     - 235 nets (263 gate pins) over the ratio, the worst ``tower_data[54]`` at a hold buffer's
       input with a cumulative 1,886.5 on Metal3 against 200, unrepaired after detailed routing
       from commit 258183f
   * - slack
     - setup -2.143 ns (func, slow) from ``u_merge/pair_45[36]`` to
       ``u_merge/behind_01_45[17]``, 122 of 9,124 endpoints, 51.2 ns in all. The register's
       output net carries 904 fF (2.83 ns of slew, 2.05 ns through the flop). Typical +1.452 ns,
       fast +2.287 ns; shift +2.258 ns at slow. Hold +0.035 ns at the fast corner, +0.233 ns
       at slow, in both modes.
   * - clocks
     - port-register spread 0.533 ns against 0.5 ns on ``clk`` at the slow corner (10 of 756
       port registers, ``u_merge/final_list[160]`` at 2.928 ns against a mean of 3.460 ns)
   * - electrical
     - at the slow corner 249 slew misses (worst 4.883 ns against 2.507 ns at
       ``unit_buffer_821/A``) and 118 capacitance misses (worst 713 fF against 300 fF at
       ``u_framer/row_lower[108]``); at the fast corner three slew misses on SRAM data pins
       (0.506 ns against 0.38 ns at bank 0's ``A_DIN[23]``)
   * - record
     - no figures of the top in ``runs/signoff.csv``

Static IR drop was 0.147% (1.76 mV, limit 1.0%), the clock's mean arrival at the port
registers 3.460 ns at the slow corner, and the power over the whole workload run 72.56 mW at the
typical corner (55.23 mW of it in the tiles and SRAMs, 9.66 mW in the top's clock network).

The rows of ``runs/signoff.csv`` were written by a second sign-off run of
each level on release-1.0's layouts with ``--record`` (same commit and build
folder, output folders of their own). The tile's gave the same figures and
SIGNOFF PASS (28 checks; the record check is not applicable when it
writes). The top's gave the same figures and the same failed and open
checks, and its record check failed only on the pending row for the
missing figures, which it asked to remove and which is gone since.

The run ended at 14:14 with ``10 passed, 3 failed`` (top-signoff, strict-antenna and
flat-timing). The second part took 3 h 34 min, and the steps on the critical path of both parts,
without the stopped routing and the tile's second sign-off, about 5 h 30 min.

Checks of our own
-----------------

Flat timing of both levels (``make flat-timing``)::

    func slow_1p08V_125C insertion_max_ns 3.9628 u_framer/slot_settings[37]$_DFFE_PP_/CLK
    func slow_1p08V_125C insertion_min_ns 2.3367 u_bank_0/u_sram_hi/u_macro/A_CLK
    func slow_1p08V_125C problem setup slack -2.1429 ns at 119 endpoints
    func fast_1p32V_m40C hold_path_1 -0.0078 tower_data[131] -> u_framer/row_lower[131]$_DFF_P_/D
    shift slow_1p08V_125C setup_path_1 1.0039 rst_n -> u_tile_2/u_control.list_insert$_DFF_PN0_/RESET_B
    FLAT_TIMING FAIL (build/own_sta/iso_engine/flat_timing.txt)

The clock reaches every flop of the hierarchy within 3.96 ns at the slow corner, against 5.92 ns on
top-route-9, now that each tile's clock gate has a buffer at the tile's pin. The raw reset in
test mode reaches the tiles' control flops with 1.00 ns to spare (top-route-9: -1.86 ns). The
hold miss at the fast corner is on two tower inputs into the framer, which sign-off's hold at the
same corner does not show (its worst is +0.035 ns). The difference between the two runs on these
paths has not been traced yet.

Idle power (``make idle-power``), from the gate-level simulation of the sign-off bench's workload
on the final netlists and the flow's SPEF, with the bench's load window (253.7 to 29,070.5 ns)
and idle stretch (29,184.8 to 44,178.8 ns):

.. list-table::
   :header-rows: 1

   * - Corner, window
     - Standard cells (mW)
     - Clock network (mW)
     - SRAMs (mW)
     - Total (mW)
   * - typical, full load
     - 51.186
     - 47.206
     - 19.545
     - 117.922
   * - typical, idle
     - 2.060
     - 5.545
     - 0.001
     - 7.606
   * - slow, full load
     - 41.836
     - 36.918
     - 19.777
     - 98.516
   * - slow, idle
     - 1.731
     - 4.375
     - 0.004
     - 6.110

::

    PASS idle power typ_1p20V_25C: 7.605 mW is 7.73% of the full-load 98.392 mW (limit 15.0%,
      standard cells with the clock network); 6.45% with the SRAMs
    PASS idle power slow_1p08V_125C: 6.106 mW is 7.75% of the full-load 78.753 mW (limit 15.0%,
      standard cells with the clock network); 6.20% with the SRAMs

The figures cover the top and the six tiles flat. The sign-off's 72.56 mW is the average over the
whole workload run, idle stretch, start and drain included, with each tile counted from its own
run (``runs/power.rst`` compares the two on top-route-9).

Strict antenna (``make strict-antenna``)::

    iso_tile    Ant.b_Metal3 .. Ant.b_TopMetal2   200    2   201.1
    iso_engine  Ant.b_Metal2                      200   60   452.9
                Ant.b_Metal3                      200  272  1891.3
                Ant.b_TopMetal2                   200  614  1891.3
    STRICT_ANTENNA FAIL: antenna violations remain

The top's 614 gates go with the 235 nets (263 pins) that sign-off's antenna check names. This
deck counts a diode only from the metal that joins it, so it finds more. The tile's two gates at
201.1 are over the limit by 0.6%, which the check reports and never passes; the tile's sign-off
antenna check passes.

The scan flush passes on both levels' final netlists (seven top chains through the tiles' chains,
11,870 flops), and the TopMetal2 spacing check finds no violation in the top's GDS.

Hand-off set
------------

``make handoff HANDOFF_RUN=release-1.0`` built the set from the run's build folder, and ``make
handoff-check`` held it to the layout: both pin checks pass, and the view timing check fails on
inputs with long wires inside the block (*Tower isolation engine: hand-off set*, section Results
on release-1.0). The manifest is ``runs/release-1.0_manifest.tsv``.
