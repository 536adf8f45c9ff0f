Runs
====

The RTL is frozen at commit b8d82f7, which opens the tile clock gates
during reset after the top's first full sign-off run (top-route-6b). The
runs from top-route-4 to top-route-7 are on the RTL before it, top-route-8
to top-route-11 on the frozen RTL. The tile's own netlist is the same on both, and its
sign-off run passes again at the freeze (SIGNOFF PASS, 28 checks). top-route-10 uses
tile-route-5, the tile built again on the flow that times at sign-off's RC corners. The freeze fixes the outlines: the tile at 869.76 x 434.70 um
(58.01% measured starting utilization, tile-place-1) and the top at
2,336.04 um square (top-route-1).

One row for each run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty. Runs that end
before the clock tree use ideal clocks and placement-estimated parasitics.
Overflow, DRC and hold columns are empty where the run did not reach the step
that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-synth-1
     - iso_tile
     - synthesis
     -
     -
     -
     -
     -
     - 195,433
     - tile_synthesis.rst
   * - tile-place-1
     - iso_tile
     - detailed placement
     - -0.04
     - -0.04
     - +0.32
     - none at a trial global route
     -
     - 223,153
     - tile_placement.rst
   * - tile-route-1
     - iso_tile
     - GDS, sign-off
     - +0.078
     - 0
     - +0.029 (fast)
     - none
     - 0
     - 243,540
     - tile_signoff.rst
   * - tile-route-2
     - iso_tile
     - GDS, sign-off
     - +0.053
     - 0
     - +0.026 (fast)
     - none
     - 0
     - 243,540
     - tile_signoff.rst
   * - tile-route-3
     - iso_tile
     - GDS, sign-off
     - -0.082
     - -0.082
     - +0.043 (fast)
     - none
     - 0
     - 243,540
     - tile_signoff.rst
   * - tile-route-4
     - iso_tile
     - GDS, SIGNOFF PASS (recorded)
     - +0.186
     - 0
     - +0.040 (fast)
     - none
     - 0
     - 243,540
     - tile_signoff.rst
   * - tile-route-5
     - iso_tile
     - GDS, SIGNOFF PASS (29 checks)
     - +0.182
     - 0
     - +0.031 (fast)
     - none
     - 0
     - 243,935
     - tile_signoff.rst
   * - top-place-2
     - iso_engine
     - detailed placement
     - -25.41
     - -6,778.58
     -
     - not finished
     -
     -
     - top_placement.rst
   * - top-place-3
     - iso_engine
     - global route
     -
     -
     -
     - 272,295
     -
     -
     - top_placement.rst
   * - top-place-8
     - iso_engine
     - global route
     - -8.66
     - -6,549.12
     -
     - 1,378
     -
     - 3,309,815 (61%)
     - top_placement.rst
   * - top-place-10
     - iso_engine
     - global route
     - -9.13
     - -6,883
     - -0.52 (slow, ideal clocks)
     - 59
     -
     - 64% with macros
     - top_placement.rst
   * - top-place-11
     - iso_engine
     - placement with setup repair
     - -0.16
     - -0.43
     -
     -
     -
     -
     - top_route.rst
   * - top-place-12
     - iso_engine
     - placement with setup repair at commit 81f2cf6 (supplies of added cells connected before the
       placed database is written), then the tree; floorplan check 22 of 22 and flow check in both
       modes pass; tree identical to the one built without the connection
     - -0.04 placed, -0.08 after the tree
     - -0.22 placed, -0.10 after the tree
     - +0.05 (fast, after the tree)
     -
     -
     -
     - top_placement.rst
   * - top-route-1
     - iso_engine
     - detailed routing, stopped (not converging)
     - -0.58 at global route (-0.01 placed)
     - -2.46
     - -0.06 (fast, global route)
     - none
     - 25,594 after three passes
     - 535,322 standard cells (65% with macros)
     - top_route.rst
   * - top-route-2
     - iso_engine
     - global route, failed
     - -0.12 after the tree
     - -2.53
     -
     - 41
     -
     -
     - top_route.rst
   * - top-route-3
     - iso_engine
     - global route, stopped
     -
     -
     -
     - not finished
     -
     -
     - top_route.rst
   * - top-route-4
     - iso_engine
     - detailed routing, six passes, ended with the session
     - 0.00 placed
     - 0.00 placed
     -
     - none
     - 3,580 after six passes (47,211 after the first), not finished
     -
     - top_route.rst
   * - top-route-5
     - iso_engine
     - global route
     - -0.05 placed, -0.21 after the tree
     -
     - -0.20 (fast, SRAM data pins)
     - none
     -
     -
     - top_route.rst
   * - top-route-6
     - iso_engine
     - detailed routing of top-route-4's global route, stopped after 13 passes
     -
     -
     -
     - none
     - 566 after 13 passes
     -
     - top_route.rst
   * - top-route-6b
     - iso_engine
     - GDS after two routing passes (development layout), full sign-off run
     - -2.178 (sign-off)
     - -138
     - -0.059 (fast)
     - none
     - 28,816 router violations; 5,406 DRC markers
     - 559,204 (65.9% with macros)
     - top_signoff.rst
   * - top-route-7
     - iso_engine
     - global route (placement density 0.50), stopped for the RTL freeze
     - -0.01 placed
     - -0.03 placed
     -
     - none (36% of derated tracks)
     -
     -
     - top_route.rst
   * - top-route-8
     - iso_engine
     - global route on the frozen RTL, stopped in its hold repair
     - -0.02 placed
     - -0.04 placed
     -
     - none (35% of derated tracks)
     -
     -
     - top_route.rst
   * - top-route-9
     - iso_engine
     - GDS with no routing or DRC violations (no timing ECO), full sign-off run
     - -1.657 (sign-off)
     - -110.6
     - -0.084 (fast)
     - none (36.6% of derated tracks)
     - 0 router violations, 0 DRC markers, 0 antenna violations
     - 571,242 (66.1% with macros)
     - top_route.rst, top_signoff.rst
   * - top-route-10
     - iso_engine
     - detailed routing, stopped after pass 8 (755 violations); no sign-off run
     - -0.73 (global route, sign-off's RC corners)
     - -15.8
     - -0.78 (global route)
     - none (32.0% of derated tracks)
     - 755 router violations after pass 8
     -
     - top_closure.rst
   * - top-route-11
     - iso_engine
     - detailed routing: 0 violations after pass 11, then the routing around the antenna
       repair's 640 diodes (41 violations at landing); no sign-off run
     - -3.19 (global route, last full route, sign-off's RC corners); -9.02 after a second
       repair and its incremental route
     - -110
     - -0.65 (global route)
     - none (36.0% of derated tracks)
     - 0 router violations before the antenna repair
     -
     - top_closure.rst
   * - top-route-12
     - iso_engine
     - global route in two sessions, timing repaired after the last full route (top-route-11's
       tree); detailed routing without its antenna repair: 639 violations after pass 5 (top-route-11: 200),
       still running at this record; no sign-off run
     - -5.14 (end of global route, sign-off's RC corners); -3.89 after the first repair's
       incremental route
     - -191
     - -0.73 (global route)
     - none after the last full route (36.0%); 106 gcells one track over after the last
       incremental routes
     - 639 router violations after pass 5
     -
     - top_closure.rst
   * - top-route-13
     - iso_engine
     - global route on top-route-12's tree with TopMetal1 and TopMetal2 open to signals; a full
       route of its repaired database as a test; no detailed routing
     - -0.91 (first full route); -9.34 at the end of the stage (incremental routes); -0.28
       after full routes of the repaired database and its last diodes
     - -2.7 (full routes)
     - -0.24 (full routes)
     - none after the full routes; four gcells one track over after the route around the
       diodes
     -
     -
     - top_closure.rst
   * - top-route-14
     - iso_engine
     - global route from top-route-13's diodes, full routes with the router's critical-net
       and resistance-aware options; no detailed routing
     - -0.35 (around the diodes); -0.81 after the repair; -2.44 at the end of the stage
     - -37.4
     - -0.01
     - none after the full routes
     -
     -
     - top_closure.rst
   * - release-1
     - both
     - ``make signoff`` from a clean checkout of f7905fa: the tile signed off again (SIGNOFF
       PASS); the top routed to no violations, then stopped at landing in its antenna repair
       round; no top sign-off run
     - -2.43 (end of global route)
     - -39.9
     - -0.23 (global route)
     - none
     - 0 router violations before the antenna repair
     -
     - top_closure.rst
   * - top-route-15
     - iso_engine
     - global route's repair session again from release-1.0's first diodes, with a full route
       after the electrical repair and after each timing repair; no detailed routing
     - -0.18 (after the second repair round); -0.35 after the last diodes, routed in the same
       session
     - -2.9
     - +0.03
     - none
     -
     -
     - top_closure.rst
   * - top-route-16
     - iso_engine
     - as top-route-15, with the last diodes and the last full route each in a session of its
       own (commit c2b6267); detailed routing without antenna rounds at six threads, stopped
       after its third pass (17,944 violations) to leave the machine to release-1.0
     - -0.31 (end of global route)
     - -3.6
     - +0.03
     - none
     -
     -
     - top_closure.rst
   * - release-1.0
     - both
     - ``make signoff`` from a clean checkout of 6309ff9, stopped in detailed routing and
       continued at 258183f without the router's antenna rounds (``release.rst``): the tile
       SIGNOFF PASS; the top routed to GDS, SIGNOFF FAIL (799 nets above Metal5, 235 nets over
       the antenna ratio, one TopMetal1 spacing marker)
     - -2.143 (sign-off); -1.66 at the end of global route
     - -51.2
     - +0.035 (fast)
     - none
     - 0 router violations; 1 DRC marker (TM1.b)
     - 583,420
     - release.rst, top_closure.rst
   * - top-route-17
     - iso_engine
     - from synthesis at commit a16632b, signals on Metal2 to Metal5 again; continued from its
       built tree through the global-route sessions of commit 159f4db; detailed routing stopped
       30 minutes in, on guides that the last diodes had spoilt
     - placed -0.04, built tree -0.08; -9.38 at the first full route, -0.19 in the antenna
       session, -3.79 after its diodes, -0.51 on the last route and -1.59 on its saved guides
       after 476 more diodes
     - -20.8 (saved guides)
     - -0.27 (saved guides)
     - none on the last route (36.1% of the derated tracks)
     -
     -
     - top_closure.rst
   * - flat-recheck-1
     - both, flat
     - ``make flat-timing`` at commit db6deda on release-1.0's sign-off netlists and SPEF, input
       budgets counted from the same reference register as sign-off
     - -2.143 (122 endpoints)
     -
     - +0.035 (fast)
     -
     -
     -
     - top_closure.rst
   * - top-route-18
     - iso_engine
     - from synthesis at commit 071203e (delay cells before early port registers, tile views
       without driving cells), 4 threads to the end of global route, the last route without
       diodes (as commit 521c5d2); detailed routing at 8 threads in 53 minutes, no timing ECO;
       sign-off: routing and DRC pass, SIGNOFF FAIL on antenna (248 nets), slack, clocks
       (clock-pin slew 246 ps) and electrical
     - built tree -0.06 (9 delay cells); -8.61 at the first full route, -0.60 on the last route
       and on its saved guides; -2.439 at sign-off (flow's extraction -2.44)
     - -110.5
     - +0.030 (fast)
     - none
     - 0 router violations, 0 DRC
     - 573,700
     - top_closure.rst
   * - tile-views-recheck
     - iso_tile
     - sign-off of release-1.0's tile layout again after its views were rewritten without driving
       cells (commit 071203e); the tile's sign-off reads no view, and it gave SIGNOFF PASS with
       the release's figures (29 checks)
     - +0.182
     -
     - +0.031 (fast)
     -
     - 0
     -
     - top_closure.rst
   * - eco-18a
     - iso_engine
     - the ECO's stages on top-route-18's routed database at 8 threads (commit 66db335's
       repair and antenna stages, the repair's incremental guides, three nets shorted to tile 4
       given new guides by hand with ``eco_reguide``); routed and antenna rounds to 0; no
       sign-off
     - -15.77 (the final stage's own extraction; guides of 250 changed nets detoured)
     - -1,368
     - +0.01
     -
     - 0 router violations
     -
     - top_closure.rst
   * - eco-18b
     - iso_engine
     - as eco-18a with commit 66db335's route stage (guides of every changed net from a global
       route of only those nets); routed in 28 minutes and antenna rounds to 0 in 45; sign-off:
       antenna passes, SIGNOFF FAIL on routing and DRC (database written after extraction, fixed
       since) and on slack
     - -17.46
     - -764.3
     -
     -
     - 9,345 minimum-area misses, 12 DRC
     -
     - top_closure.rst
   * - top-route-19
     - iso_engine
     - top-route-18's placement with the clock-row step of commit 66db335 in the tree, global
       route at 4 threads, detailed routing at 8 (14 passes), no ECO; sign-off: routing, DRC, LVS
       and levels pass, SIGNOFF FAIL on record, open on antenna (239 nets), slack, clocks
       (163.88 ps on 1 pin) and electrical (58 slew, 86 capacitance at slow)
     - -0.08 at the tree; -6.07 at the first full route, -0.59 on the saved guides; -2.040 at
       sign-off
     - -123.3
     - -0.0555 (fast)
     - none
     - 0 router violations, 0 DRC
     -
     - top_closure.rst
   * - eco-18c
     - iso_engine
     - the ECO's route stage on eco-18b's repair with every changed net's guides taken from the
       base run's nets and a path to each new or moved pin (not committed), 8 threads; stopped
       after 26 passes at 126 violations (20,393 after the first, 31 at best), about 75 minutes
       in
     -
     -
     -
     -
     - 126 router violations when stopped
     -
     - top_closure.rst
   * - eco-18d
     - iso_engine
     - the ECO's route stage on eco-18b's repair with the other nets' wires set aside during the
       changed nets' global route (not committed), 4 threads; stopped 45 minutes in, in the
       second pass (59,532 violations after the first)
     -
     -
     -
     -
     - 41,486 router violations when stopped
     -
     - top_closure.rst
   * - eco-18e
     - iso_engine
     - the ECO's route stage on eco-18b's repair, the changed nets' global route on the kept wires
       without the layer derates (this commit's ``eco_reguide``), 4 threads; 0 violations after
       nine passes in 47 minutes; no sign-off
     - -3.34 (the flow's extraction; eco-18b -17.46)
     - -148.7
     - +0.02
     -
     - 0 router violations
     -
     - top_closure.rst
   * - top-route-20
     - iso_engine
     - top-route-19's database after the tree, global route with the fitted layer capacitance of
       commit e2f7a73 at 8 threads, detailed routing at 8 (9 passes, 42 minutes), no ECO; the last
       full route sent 106 nets far round; sign-off: routing, DRC, LVS and levels pass (LVS and
       levels run again with the tile's sign-off beside it), SIGNOFF FAIL on record, open on antenna
       (236 nets), slack, clocks (239.11 ps on 1 pin) and electrical (95 slew, 40 capacitance at slow)
     - -9.66 at the first full route, -0.09 after the last repair, -3.49 on the saved guides;
       -1.598 at sign-off
     - -34.06
     - -0.174 (fast)
     - 2 gcells
     - 0 router violations, 0 DRC
     -
     - top_closure.rst
   * - top-route-21
     - iso_engine
     - top-route-20's last global route with ``global_route_detours.tcl`` (106 nets routed again alone,
       207 mm of guides down to 91 mm), detailed routing at 8 threads (15 passes, 1 h 34 min), no
       ECO; sign-off: routing, DRC, LVS, levels, power and IR pass, SIGNOFF FAIL on record, open on
       antenna (250 nets), slack, clocks (227.22 ps on 1 pin) and electrical (31 slew, 18
       capacitance at slow)
     - -1.0799 at sign-off (-1.08 on the flow's extraction)
     - -23.13
     - -0.033 (fast)
     -
     - 0 router violations, 0 DRC
     -
     - top_closure.rst
   * - top-route-23
     - iso_engine
     - make signoff of commit 415eedc at 8 threads, with a diode beside every macro input and every
       gate behind a macro output from placement on; detailed routing stood at 83 violations from
       pass 13 to pass 15 (73 at tile 1's south-east corner) and ended in pass 16 with the session
     - -0.13 placed; -9.43 at the first full route
     -
     -
     -
     - 83 router violations when stopped
     -
     - top_closure.rst
   * - top-route-24
     - iso_engine
     - top-route-23's global route, detailed routing at 8 threads stopped after 17 passes (19
       violations, 2 h 25 min), then ``route_cleanup.tcl`` (the 19 nets' new guides, 0 violations
       after five passes); sign-off: routing, DRC, LVS, levels, power and IR pass, SIGNOFF FAIL on
       record, open on antenna (192 nets), slack, clocks (155.93 ps on 1 pin) and electrical (28
       slew, 25 capacitance at slow); strict antenna 497 gates, 2 of them in an SRAM
     - -1.5679 at sign-off
     - -37.56
     - -0.0244 (fast)
     -
     - 0 router violations, 0 DRC
     - 599,790
     - top_closure.rst
   * - top-route-25
     - iso_engine
     - ``make top-grt`` and ``make top-route`` of commit 261c211 at 8 threads (diodes in free row
       space, a setup repair after them, diodes after the global route's last repair, antenna
       rounds after the route cleanup); ended with its session in the global route's repair stage
     - 0.00 placed; -0.08 built tree; -8.84 at the first full route
     - -0.10 built tree
     - +0.05 built tree
     -
     -
     -
     - top_closure.rst
   * - top-route-26
     - iso_engine
     - make signoff of commit 261c211 with commit 25cad8a's route antenna stage (the SRAM inputs
       judged with half the ratio left to the SRAM's own wire), 8 threads; the same figures as
       top-route-25 to its end; global route 3 h 30 min (last full route
       -6.58 ns, overflow 13), detailed routing 17 passes to 0 violations in 1 h 14 min, cleanup
       with none left; stopped in the first route antenna round (166 nets over the ratio with
       the SRAM pins judged strictly, 164 on the abstracts); ``macro_diodes`` fails on one gate
       after the global route
     - -0.29 after the global route's last repair
     - -1.37
     - +0.02
     - 13 at the last full route
     - 0 router violations before the antenna rounds
     -
     - top_closure.rst
   * - top-route-27
     - iso_engine
     - ``make top-grt`` of commit ea0c5f5 at 8 threads (each repair's cells legalised before the
       macros' diodes go in); global route 1 h 44 min, the last full route with no overflow and
       -0.98 ns, before its 53 detoured nets were routed again; ``macro_diodes`` fails on three gates behind
       tile 1; detailed routing not run
     - 0.00 placed; -0.08 built tree; -0.98 at the last full route
     - -0.10 built tree; -29.70 at the last full route
     - +0.05 built tree
     - 0 at the last full route
     -
     -
     - top_closure.rst
