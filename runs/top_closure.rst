Top closure (top-route-10)
==========================

top-route-10 starts again from synthesis on the frozen RTL and the tile of
tile-route-5. It takes on the misses of top-route-9 by their causes:
parasitics that the flow estimated below sign-off's, a merge spread over the
whole spine, the tile clock gates far from the tiles, and control logic that
followed the register port to the spine's bottom edge.

Flow against sign-off
---------------------

Sign-off's timing scripts of the top-route-9 run settle the two questions of
the records. The standard-cell Liberty is the platform's
``sg13g2_stdcell_slow_1p08V_125C.lib`` and its fast twin, the same files the
flow reads (the SRAM views differ from the kit's by one number format). The
parasitics come from OpenRCX with the kit's ``IHP_rcx_patterns.rules``, the
flow's file too, with the via resistances of the technology LEF; sign-off
then writes the slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast
corner's with ``0.88``. The flow estimated every corner at nominal
capacitance, and with the platform's via resistance of 2 ohm against the
LEF's 20.

``flow/common/set_rc.tcl`` now gives the estimates sign-off's corners, layer
by layer, and each timing view is written from the SPEF of its own corner
(``flow/common/views.tcl``). The ECO stage reads its extraction the same way.

The figures below are all at the slow corner with these corners in place.

The merge by its data flow
--------------------------

``flow/iso_engine/spine_regions.tcl`` gives each merge stage a region of the
spine. A merge cell belongs to the stage whose registers it feeds, found by
walking back from each stage's registers to the registers before them. The
capture registers and pair merge of tiles 2 and 3 sit across the bottom of
the spine, the ranking and output stages above them, level with the
``cand_*`` pins, and those of tiles 0 and 1 and of tiles 4 and 5 in the left
and right 40% of the spine's upper half. The two lower regions are sized for
32% of their area in cells (the placer's padding makes that about 41%,
below the placement density of 0.50).

Two first tries failed and shaped the result:

- With a region for the framer and the sequencer as well (all their cells, as
  a band or as a column), global placement diverged (GPL-0305): the control
  region's overflow stood at 0.12 while its penalty grew to 1e30. The row
  registers are pulled by the tower pins and all six bank channels. They are
  now free, and only the control logic of the framer and the sequencer
  (1,106 cells) has a region in the middle of the spine.
- Without that region the control logic followed the register port to the
  spine's bottom edge. ``tower_valid`` then ran 2.4 mm, from its pin at
  y = 962 um down to y = 300 um and up to bank 5's command register, and the
  built tree missed by 0.85 ns on it (102 endpoints from ``tower_valid``
  also missed in top-route-9's sign-off run, worst -0.818 ns).

.. list-table::
   :header-rows: 1

   * - Step (slow corner, sign-off's RC corner)
     - top-route-10
   * - placed, ideal clocks, after repair
     - WNS -0.03 ns, TNS -0.04 ns
   * - built tree, after repair
     - WNS -0.00 ns, hold +0.05 ns
   * - first global route
     - no overflow after 14 extra rounds, 31.5% of the derated tracks, 6.32 m
       of wire (top-route-9: 36.6%)
   * - global route, before repair
     - setup -0.49 ns (375 endpoints), hold -1.00 ns (780 endpoints)

Keeping the lower merge regions 60 um off the spine's edges, where the nets
into the channels run, was tried once: the first global route then kept 3
overflows after 30 rounds and its wire grew to 6.75 m. It was not kept.

Clock tree
----------

Each tile's clock gate now stands beside its tile's ``clk`` pin with an
``sg13g2_buf_8`` after it (``cts_tile_gates.tcl``, before the tree is
built), so the tree carries the clock to the gate and the pin sees a short
wire. On the built tree's placement estimate the tile pins are clocked at
2.62 to 2.77 ns, against 3.25 to 4.36 ns routed in top-route-9, and the top's
own flops at up to 4.00 ns. With the tile's 1.15 ns from its pin, the tree
plans every flop at or below about 4.0 ns, against the limit of 5.1 ns.

Two more tries to keep the clock nets off the SRAM rows failed and were
taken out again. The global route's estimate showed the tree's leaf nets to
the bank clock gates in the right column's read channels detoured round the
SRAM rows: one grew from 0.21 to 0.48 pF, the gate of bank 4 saw 1.7 ns on
its clock pin, and bank 4's flops came out at 6.7 ns, with hold into them at
-1.4 ns before repair.

- Clock buffers at the spine's edge, level with each channel, added after
  the tree: 269 buffers, and bank 4's flops at 5.98 ns on placement
  parasitics, since the tree was no longer balanced.
- The same buffers added before the tree, so that it balances the branches
  behind them: the tree builder then put in 524 to 571 delay buffers and no
  SRAM was left clocked early.

Repair chains
-------------

``repair_timing`` strung up to 14 single-fanout ``sg13g2_buf_1`` rebuffer
cells on side paths (1.5 ns from ``tower_first`` to the framer's write slot).
Chains of four or more are taken out after the placement's and the tree's
repairs, and the repair is run again (``flow/common/rebuffer_chains.tcl``).
Taken out alone, without the control region, they did not help: the path
they sat on was not the worst one.

Global route
------------

The flow's own global-route stage routes the repair's changes incrementally
without room for overflow, and stopped there with GRT-0232 at the bank
channels' mouths. ``global_route.tcl`` replaces it: every incremental route
may end with a little overflow. The antenna repair's own incremental routes
then took some nets round long detours (``u_merge/net6238``, 0.23 x 0.34 mm,
got 6.1 mm of guides behind an ``sg13g2_buf_1`` and 10 ns of slew), and
setup fell from -0.07 ns after the repair to -6.27 ns, with jumpers and
diodes and again with diodes alone. ``global_route_final.tcl`` therefore
routes every net again once the diodes are in place.

.. list-table::
   :header-rows: 1

   * - Global route (top-route-10)
     - Setup
     - Hold
   * - before repair
     - -0.49 ns (375 endpoints)
     - -1.00 ns (780 endpoints)
   * - after repair
     - -0.07 ns
     - -0.01 ns
   * - after the antenna repair (1,316 diodes and more in four rounds)
     - -6.27 ns (TNS -237 ns)
     - -0.15 ns
   * - every net routed again
     - -0.73 ns (TNS -15.8 ns)
     - -0.78 ns

The last route ends without overflow at 32.0% of the derated tracks, with
223 nets still over the antenna ratio for detailed routing's repair. That
route was run from the stage's saved database with the committed
``global_route_final.tcl``; the stage's earlier steps are unchanged. The
stage did not reach the margin that item 4 of the closure plan asks before
detailed routing (about 1 ns of setup on sign-off-correlated parasitics);
top-route-10 was routed anyway to measure the routed gap.

The derates that the kit's notes advise were tried once more on this
placement: 0.45 and 0.35 on Metal2 and Metal3 still overflowed after 27 extra
rounds, and the run was stopped. The flow keeps 0.30, 0.20, 0.15 and 0.10.

Detailed routing (top-route-10)
-------------------------------

Detailed routing of the last global route converged more slowly than
top-route-9's and had not ended at landing; the run was stopped with it.

.. list-table::
   :header-rows: 1

   * - Pass
     - top-route-9
     - top-route-10
   * - 0
     - 41,428
     - 41,903
   * - 4
     - 794
     - 2,228
   * - 6
     - 
     - 1,043 (Metal2: 359 spacing, 454 shorts)
   * - 8
     - 
     - 755

Four passes in five are on Metal2, which the global route derates by 0.30
only. The routed wire after pass 6 is 5.63 m, against 6.42 m in top-route-9.
No extraction, sign-off run or check of our own exists for top-route-10, so
its routed timing, the insertion delay of the new tree and the gap between
the flow's figures and sign-off's are still to be measured. The routed
layout in the README and in ``iso_engine_routed.png`` stays top-route-9's.

The detailed routing of top-route-10 was started once more from the saved
global route. Its first three passes repeated the earlier run's counts
exactly (41,903, 25,576 and 23,946 violations), and it was stopped at the
fifth pass for top-route-11.

top-route-11: padding, clock gates at their loads, and a second repair
------------------------------------------------------------------------

top-route-11 takes on the three causes that top-route-10 left (commit
e41e6c7):

- **Placement density.** The detailed router's violations in top-route-10
  sat in the ranking stage (x 0.9 to 1.35 mm, y 0.7 to 1.0 mm: 1,241 of 1,241
  after pass 5, 996 of them on Metal2). There global placement had packed
  50 um bins to 76 to 85% of cell area and 0.20 signal pins per um2, although
  the stage's region held its cells at 32% on average. Every cell of the top
  is now padded by two sites a side in global placement and one in each
  legalisation (the merge's cells average 7.1 sites), and the merge regions
  are sized at 27% of raw cell area. The densest bins after global placement
  fall to 0.148 signal pins per um2 and 70% of cell area.
- **Clock gates.** The global route's estimate of top-route-10 showed each
  bank clock gate (sg13g2_slgcp_1) driving 79 fF to the root of its bank's
  tree 0.2 mm away: 0.50 ns of slew, 1.42 ns through the gate, and bank 1's
  SRAMs clocked 0.46 ns after the framer rows that they capture (hold -0.64
  ns). Every clock gate of the top now stands at the centre of its loads
  with an sg13g2_buf_8 after it, the tile gates one row below their tiles'
  clock pins as before (``cts_clock_gates.tcl``). The tree builder then hung
  no delay chain before the SRAMs, and the SRAMs stand 0.8 ns ahead of their
  banks' flops on the built tree (2.83 to 3.09 ns against 3.67 to 3.90 ns
  on average).
- **Clock port.** The clock port's net ran 1.3 mm unbuffered from the pin to
  the root buffer at the die's centre (0.43 pF, 1.1 ns at the slow corner on
  the global route's estimate). Five sg13g2_buf_16 now repeat it up the
  spine. The tree builder balances every sink to the tiles' flops, so the
  insertion delay of the top's flops did not fall (3.7 to 3.9 ns on average,
  4.05 ns at most, tile pins 2.49 to 2.67 ns).
- **A repair after the last route.** The last global route of top-route-10
  moved the timing from -0.07 to -0.73 ns; the repair now runs again after it.

.. list-table::
   :header-rows: 1

   * - top-route-11 (slow corner, sign-off's RC corners)
     - Setup
     - Hold
   * - placed (ideal clocks)
     - -0.04 ns (TNS -0.22 ns)
     -
   * - built tree
     - -0.09 ns
     - +0.05 ns
   * - first global route (7.15 m of wire, 35.6% of the derated tracks, no
       overflow)
     - -7.55 ns
     - -0.51 ns
   * - after the repair
     - -0.09 ns
     - -0.16 ns
   * - every net routed again around 1,698 diodes (7.23 m, 36.0%, no overflow)
     - -3.19 ns (TNS -110 ns)
     - -0.65 ns
   * - after the second repair
     - -0.06 ns
     - -0.10 ns
   * - after the incremental route of the second repair's 42 new buffers
     - -9.02 ns (TNS -99 ns)
     - -0.12 ns

The last step undid the repair: the incremental route took two of the
changed nets in the merge round the crowded stage, 0.65 pF each behind an
sg13g2_nand2_1, with 3.8 and 6.0 ns of slew on the worst path
(``u_merge/pair_01[157]`` to ``u_merge/behind_01_45[49]``); 77 endpoints
miss. The wire grew by 13% over top-route-10's, since the padded cells
stand further apart.

Detailed routing of top-route-11 started from that global route, -9.02 ns
and all. With the padded placement it converged where top-route-10's had
not:

.. list-table::
   :header-rows: 1

   * - Pass
     - top-route-10
     - top-route-11
   * - 0
     - 41,903
     - 40,758
   * - 1
     - 25,576
     - 17,645
   * - 2
     - 23,946
     - 15,784
   * - 3
     -
     - 1,878
   * - 4
     - 2,228
     - 516
   * - 6
     - 1,043
     - 160
   * - 8
     - 755
     - 111
   * - 11
     -
     - 0

The routed wire is 6.42 m. The antenna check that follows found 269 nets
over the ratio, and its repair placed 640 diodes; the detailed routing
around them started again from 16,059 violations and stood at 581 (221
Metal2 shorts) after eight more passes, about four minutes each on two of
its eight threads. It went on slowly, down to 41 violations after 33 passes
in all, and had not ended at landing.

Where the global route loses the repair
---------------------------------------

The guides of top-route-11's last global route show the detours that undo
each repair. Summing each net's guide boxes (an overcount, since the boxes
of a net's layers overlap) against the half-perimeter of its pins, the 25
worst nets each carry 2.8 to 6.3 mm more guide than their span: a two-pin
merge net of 128 um (``u_merge/_01275_``) has 4.26 mm of guides, and row
bits of the framer (``row[206]``: 7.3 mm for 1.05 mm) and buffered nets at
the spine's edge follow. The detailed router's last violations sit at the
same places: x 0.8 to 1.0 mm, on both sides of the spine's left edge, where
the left column's channels meet the spine, at heights of 0.7 to 0.8 and 1.0
to 1.1 mm (599 of 632 after the antenna repair's fifth pass).

Three more tries on top-route-11's built tree, each judged at global route:

- ``-critical_nets_percentage 10`` on both full routes: the first route and
  the last came out identical to the unit (7,153,768 um and 7,230,412 um of
  wire, -7.55 and -3.19 ns). Not kept.
- An electrical repair after the second repair's incremental route, to
  buffer the nets that it detoured: -4.97 ns, TNS -149 ns (from -9.02 ns,
  TNS -99 ns). Not kept, and the second repair was taken out again, so the
  stage ends after its last full route (-3.19 ns on top-route-11).
- The kit's advised derates, 0.50 on Metal2 and 0.35 on Metal3, on this
  padded placement: the first route still had overflow after 126 extra
  rounds (85 minutes), and was stopped.

An ECO that routes only what it changes
---------------------------------------

``eco.tcl`` no longer routes the whole top again. It keeps the base run's
global route, repairs at sign-off's RC corners, removes the wires of the
nets whose pins changed or moved, routes them incrementally, and lets the
detailed router route them among the kept wires. The router refuses some
kept wires as it reads them (DRT-1010, non-orthogonal wires that end on
off-grid pins): the stage reads the nets that it names from its own log,
removes their wires too, and routes again.

It was run on top-route-9's routed database, the last one at hand, with the
placement padding of that run (none):

- Before the repair, the ECO's own timing on the extraction at sign-off's RC
  corners gave setup -1.66 ns and hold -0.04 ns; sign-off gave -1.657 ns
  and -0.084 ns on the same layout. On this database the flow's figures
  thus agree with sign-off's to a few ps in setup and miss 44 ps of hold
  (sign-off's worst hold is a port path from ``scan_in[3]``).
- Top-route-9 is far from closed, so the repair was large: 1,457 buffers
  and 1,058 resized cells for 2,213 slew misses, 64 hold buffers, and 6,623
  changed nets (wires of 5,102 removed).
- The first routing attempt ended with DRT-1010 on 136 nets, as in the
  earlier record. The stage removed their wires and routed again: the next
  attempts named 117 and then 108 other nets, each stopping 10 to 20% into
  the first pass. The database holds no non-orthogonal segment itself, and
  every macro net ends in an extended point on its pin (5,187 nets), so the
  refused nets cannot be found beforehand. The stage now allows twelve
  attempts. In that run the fourth attempt refused 101 more nets, at about
  ten minutes an attempt, and the run had not ended at landing, so the ECO
  has not yet routed a repair. At this rate the retries alone take hours,
  so the next step is to find what the router refuses in these wires.

The placed picture (``iso_engine_placed.png``, top-route-11, flops in red)
shows a dense column along the spine's left edge, from the bottom to the top
tiles, where those hot spots lie. The 60 um strip at that edge (x 0.87 to
0.93 mm, above 0.3 mm) holds 1,203 merge cells (182 of them flops), the 410
unit buffers of the left column's channels, 456 cells of the framer (229
row-register flops, which no region holds) and 167 fanout buffers: the
merge's left regions, the framer's rows and every net into the left
channels meet there.

Timing repair after the last full route (top-route-12)
------------------------------------------------------

top-route-12 takes top-route-11's built tree (``4_cts.odb``) and changes
only the global route. On top-route-11 the timing repair came before the
antenna diodes, and the full route around the diodes then moved the merge's
nets with nothing after it to repair them (-0.09 to -3.19 ns). The stage
now runs in two sessions. The first routes, repairs slew and capacitance and
places the diodes (``global_route.tcl``). The second routes every net again
around them and then repairs slew, capacitance and timing
(``global_route_repair.tcl``).

Four tries shaped it, each on the same tree:

- With the antenna repair and a later repair in one session, every later
  repair stopped with ``[ERROR EST-0104] inconsistent parasitics state``:
  the electrical repair right after the diodes, the electrical repair after
  a full route around them, and the timing repair after that full route.
  top-route-11 had run a timing repair after its antenna repair in one
  session without this error. Its antenna repair ran without
  ``-allow_congestion``.
- Without ``-allow_congestion`` the antenna repair's first incremental route
  had not ended after 50 minutes (it takes about two minutes with it), and
  the run was stopped. The two sessions keep ``-allow_congestion``.
- ``-ratio_margin 20`` on the antenna repair found the same 818 violations
  and placed the same 1,431 diodes in its first round as the repair without
  it, so it was not kept.
- The CUGR router (``global_route -use_cugr``) on both full routes left
  46,446 of overflow on the first (17,748 nets) and 137,804 on the second,
  and the stage then stopped on ``[ERROR GRT-0076] Net delaynet_85_clk does
  not have route guides``. Not kept.

The run itself, at the slow corner on sign-off's RC corners (the repair's
own figure is its last line, before the incremental route of its changes):

.. list-table::
   :header-rows: 1

   * - top-route-12, global route
     - Setup
     - Hold
   * - first route (7.15 m of wire, the same as top-route-11's)
     - -7.55 ns (TNS -397 ns)
     - -0.51 ns
   * - electrical repair (189 buffers, 54 resized cells), then 818 antenna
       violations and 1,658 diodes in five rounds
     -
     -
   * - second session: every net routed again around the diodes (7.22 m)
     - -9.64 ns (TNS -161 ns)
     - -0.47 ns
   * - electrical and timing repair: -1.09 ns in its own view (117 buffers),
       then the incremental route
     - -3.89 ns (TNS -51 ns)
     - -0.09 ns
   * - second repair: -1.20 ns, then the incremental route
     - -4.48 ns (TNS -187 ns)
     - -0.08 ns
   * - third repair: -1.17 ns, then the incremental route
     - -5.55 ns (TNS -50 ns)
     - -0.08 ns
   * - 286 antenna violations of the repaired nets, 689 diodes with their
       incremental routes
     - -5.14 ns (TNS -191 ns)
     - -0.73 ns

Each incremental route undid its repair, and the repair itself no longer
reached the merge's paths on the route around the diodes: its last
endpoints (``u_merge/behind_01_45``) stayed at -1.1 to -1.2 ns, where
top-route-11's first repair, before the diodes, had reached -0.09 ns. The
worst path (``u_merge/pair_45[37]`` to ``u_merge/behind_01_45[49]``) runs
through ``u_merge/_01270_``, a net of three pins within 160 um at x 865 to
955 um and y 1,068 to 1,139 um, the mouth of tile 1's channel at the
spine's left edge. Its guides measure 5.14 mm and reach from x = 7 um to
1,282 um and up to y = 1,843 um, out over the left column and back, and it
carries 0.64 pF. The 25 worst nets carry 3.7 to 6.1 mm more guide than the
half-perimeter of their pins, as on top-route-11, among them merge nets,
framer row bits (``row[221]``: 6.0 mm for 0.98 mm) and the threshold bus.

The full route around the diodes ended without overflow (36.0% of the
derated tracks), but the last antenna repair's incremental routes left 106
gcells one horizontal track over capacity, most at x 0.8 to 0.9 mm and
y 1.0 to 1.2 mm (tile 1's channel mouth) and at x 0.7 to 0.8 mm and y 1.5
to 1.7 mm. Their nets are the tiles' outputs (``best_et``), framer row bits,
the unit buffers' channel nets and merge nets.

So the cause stands where top-route-11 left it. The first full route fills
the channel mouths at the spine's edges, and every net that a later step
adds or moves there, a repair buffer or a diode, is routed round the left
column. Ordering the steps does not change that. The next step is to keep
capacity free at the mouths: no merge cell in the channels (``_01270_``'s
cells stand 30 um inside tile 1's channel), and the unit buffers and the
framer's row registers, which crowd the same strip, spread along it.

One placement try ran beside it, from synthesis on the same flow: the upper
pair merges right on top of the ranking stage and the framer's control
region between them, instead of the control band between the ranking stage
and the pair merges. Global placement then left the top 0.3 mm of the spine
empty. Around the diodes it gave -4.70 ns (TNS -170 ns) and hold -0.99 ns
against top-route-12's -9.64 ns, but its first repair stopped at -1.59 ns
(on a framer clock gate's enable) against -1.09 ns, and the channel mouths
are the same. It was not kept.

Detailed routing of top-route-12 started from this global route, with the
antenna repair after it switched off, to measure its convergence within the
session. It converged more slowly than top-route-11's:

.. list-table::
   :header-rows: 1

   * - Pass
     - top-route-11
     - top-route-12
   * - 0
     - 40,758
     - 41,717
   * - 2
     - 15,784
     - 15,357
   * - 3
     - 1,878
     - 1,991
   * - 4
     - 516
     - 842
   * - 5
     - 200
     - 639

It was still running when this record was written, so top-route-12 has no
routed database, sign-off run or flat timing.

The ECO's refused wires
-----------------------

All 502 nets that the ECO's four routing attempts refused on top-route-9's
database (DRT-1010) touch a macro or a port: 297 SRAM nets, 200 tile nets
and 5 port nets, and none of the 31,453 other nets. The refused wires are
the router's own. ``net1121``, for one, has a path from an extended point at
(35.28, 238.14) up to (35.28, 238.56) and then a Metal2 jog to 35.04 um and
back, which the router reads again as the segment from (35.28, 238.14) to
(35.04, 238.56) that it names. A try that removed the wires of every such
net (4,661) before routing, with the repair's 6,623 changed nets, ended the
first pass at 729,169 violations (318,629 Metal3 shorts) and 8.06 m of
wire after 38 minutes, and was stopped. The ECO keeps its retries. With one
net cleared on the same database, the router refused nothing, so an ECO of
a few dozen nets should meet few refusals; the ECO still has to show that
on a routed top whose global route holds its repair.

Reset pins
----------

The constraints counted each reset pin's delay from the mean clock arrival
at the port registers, about 4 ns on the built tree. The reset's 7.14 ns
bound (``set_max_delay -ignore_clock_latency``) ignores latency at the
capture, so the tree's latency entered the launch alone. That left about
1.5 ns from ``rst_n`` to the tiles' reset pins, and in flat timing, where
the tiles' reset trees count in full without the tiles' clock latency,
nothing (top-route-9: -0.26 ns at the tiles' pins and -1.86 ns flat, in
shift). The reset pins are asynchronous, so their delays now count from the
pin (``constraints/iso_engine.sdc``). ``signoff run --early`` accepts them
with the note ``timed by set_max_delay alone, with no port budget: rst_n,
sc_rst_n``. No routed layout has been timed with it yet.

Routing on the top metals (top-route-13)
----------------------------------------

The top routed its signals on Metal2 to Metal5 alone, as the platform sets
by default. The tiles obstruct Metal1 to Metal5 over their whole outline and
the SRAMs all but Metal5, so every tile output, every framer row bit and
every merge net that crossed a column had only the channels and the spine,
and the channel mouths at the spine's edges filled in the first full route.
TopMetal1 (vertical, 2.28 um pitch) and TopMetal2 (horizontal, 4.0 um
pitch) carried only the power grid's straps, 2.2 um wide every 75.6 um.
The top now routes on both (``MAX_ROUTING_LAYER = TopMetal2``, a layer
adjustment of 0.10 on each), and the flow's estimates take their sheet
resistance and capacitance from the technology LEF
(``flow/common/set_rc.tcl``).

top-route-13 ran the global route of ``flow/iso_engine`` on top-route-12's
built tree with only that change, at four threads. The first full route:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, sign-off's RC corners)
     - top-route-12
     - top-route-13
   * - setup WNS
     - -7.55 ns
     - -0.91 ns
   * - setup TNS
     - -396.8 ns
     - -38.9 ns
   * - hold WNS
     - -0.51 ns
     - -0.06 ns
   * - wire length
     - 7.15 m
     - 6.70 m
   * - overflow
     - none
     - none (TopMetal1 10.8%, TopMetal2 3.4% of their tracks in use)

The repair then met its own view (+0.018 ns against its margin of 0.1 ns)
on the route around the 1,964 antenna diodes (-1.04 ns), but the
incremental routes after it undid that again on a few nets: -7.65 ns after
the repair, -6.66 ns after a second round and -9.34 ns (TNS -36.3 ns,
slews up to 9.2 ns) after the last antenna diodes. The worst path's net
``u_merge/_06449_`` has three pins within 108 um, its driver
``u_merge/_14839_`` at (861.8, 1,086.7) um, 34 um inside tile 1's read
channel, and got 3.97 mm of guides: west along the channel to the die's
left edge, up the core margin to y = 1,800 um and back east over tile 0's
channel, 0.62 pF. An incremental route fits only the nets that a step
changed round the routes that stand, and at a gcell one track over it
prefers such a loop to any overflow. The four gcells over capacity after
the route around the diodes are all at the spine's edges beside the
channels.

A full route of the same repaired database, with every net routed again
together, gave -0.33 ns (TNS -3.0 ns, hold -0.34 ns), and after 497 more
diodes and another full route, -0.28 ns (TNS -2.7 ns, hold -0.24 ns), with
151 antenna violations left on the guides for detailed routing's repair.
``global_route_repair.tcl`` now routes every net in full after the timing
repair, after each further round and after the last diodes, and keeps the
incremental routes only to give the repairs' new nets their parasitics.

Full routes after the repairs (top-route-13, release-1)
-------------------------------------------------------

With the full routes in place, top-route-13's global route was run again
from its diodes, and release-1 ran the same stage on its own tree. Each
figure below is the full route that follows the step named:

.. list-table::
   :header-rows: 1

   * - After
     - top-route-13
     - release-1
   * - route around the diodes
     - -1.04 ns (TNS -61.5 ns), hold -0.61 ns
     - -0.96 ns (TNS -68.6 ns), hold -0.13 ns
   * - timing repair
     - -0.64 ns (TNS -5.3 ns), hold -0.83 ns
     - -0.90 ns (TNS -8.7 ns), hold -0.60 ns
   * - repair round 1
     - -0.69 ns (TNS -2.9 ns), hold -0.40 ns
     - -0.62 ns (TNS -1.8 ns), hold -0.17 ns
   * - repair round 2
     - -6.01 ns, hold -0.19 ns
     - -0.94 ns (TNS -2.7 ns), hold -0.16 ns
   * - last antenna diodes
     - -1.19 ns (TNS -5.2 ns), hold -0.56 ns
     - -2.43 ns (TNS -39.9 ns), hold -0.23 ns

Each repair met its own view (top-route-13: +0.018 and +0.071 ns), and
each full route after it took 0.6 to 1 ns back, and now and then far more
(-6.01 ns, -2.43 ns) when a few nets near the channel mouths were looped
again. The full routes spread that loss over fewer and smaller misses than
the incremental routes did, but the cause stays: a handful of gcells at the
spine's edges are full, and whichever nets the router takes last through
them are sent round.

Two options of the global router were tried on top-route-13's last
database, one full route each:

.. list-table::
   :header-rows: 1

   * - Full route
     - Setup
     - TNS
     - Hold
     - Slew and capacitance lines
   * - as the stage runs it
     - -1.19 ns
     - -5.18 ns
     - -0.56 ns
     - 189
   * - ``-critical_nets_percentage 10``
     - -1.19 ns
     - -5.18 ns
     - -0.56 ns
     - 189
   * - ``-critical_nets_percentage 30``
     - -0.45 ns
     - -2.18 ns
     - -0.40 ns
     - 117
   * - ``-resistance_aware``
     - -0.55 ns
     - -1.33 ns
     - -0.03 ns
     - 148
   * - both, with 30%
     - -0.55 ns
     - -1.31 ns
     - -0.02 ns
     - 99

With both, the stage was run again from top-route-13's diodes (top-route-14).
The route around the diodes gave -0.35 ns (TNS -6.2 ns) and hold -0.03 ns
against -1.04 ns, -61.5 ns and -0.61 ns without them, and the full route
after the repair -0.81 ns (TNS -20.9 ns) with hold met. The full routes of
``global_route_repair.tcl`` now use both options.

The last antenna repair stays the costly step. On top-route-14 it found 361
violations and needed 1,328 diodes in five rounds without clearing them
(46 left), and the full route around them fell to -2.44 ns (TNS -37.4 ns),
as release-1's did (-0.94 to -2.43 ns). The diodes stand beside the sinks of
long nets, most of them at the same channel mouths, and legalising them
moves the cells there again.

On top-route-13's last database the worst setup paths are no longer in the
merge (-0.11 ns at worst) but in the memory test: the BIST sequencer's
pattern bits reach bank 5's compare logic at the die's far corner over a
shared fanout net of 0.82 pF (``bist_pattern[1]`` to
``u_bank_5/bist_fail[1]``, -1.19 ns, 3.2 ns in one buffer stage).

Release run, stopped (release-1)
--------------------------------

``make signoff`` ran from a clean clone of commit f7905fa with an empty
build folder, at the committed eight threads, from 02:09 UTC. The first
attempt, at the commit before the full routes, was stopped after 1 hour 16
minutes once top-route-13 had shown the incremental routes' loops.

.. list-table::
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - tile-build (synthesis to GDS and views)
     - 18 min
     - pass
   * - tile-signoff
     - 12 min
     - SIGNOFF PASS (29 checks), setup +0.182 ns, hold +0.031 ns
   * - top-grt (synthesis to global route)
     - 96 min, 83 of them in the second global route session
     - built tree -0.22 ns; end of global route -2.43 ns (TNS -39.9 ns), hold -0.23 ns
   * - top-route, detailed routing
     - 78 min to no violations
     - 38,167 violations after the first pass, then 18,770, 16,576, 2,768, 1,337, 640, 447,
       321, 114, 69, 19, 17, 16, 16 and 0 after the fifteenth
   * - top-route, antenna repair
     - stopped
     - 252 nets over the antenna ratio, 488 diodes; the routing around them went from 12,966
       violations to 2,548, 2,108, 647, 456, 348, 230, 212, 150, 115 and 78 after
       the eleventh pass; the twelfth stood at 75 for over ten minutes when the
       run was stopped

The remaining steps (fill, GDS, the top's sign-off and the checks of our
own) did not start. The run shows the time that a release takes. The
tile's steps overlap the top's, but the top's global route and detailed
routing took 2 hours 44 minutes to no router violations, each antenna round
adds about an hour, and the flow allows up to five rounds. The release run
has to start at the beginning of a working session.

The 18 gcells over capacity after release-1's last full route lie inside the
spine, at x 943 to 1,425 um and y 828 to 1,051 um, level with the SRAM rows
of banks 1 and 4, and 17 of them are short of vertical tracks (17 to 25 a
gcell). Their nets are merge nets (about half), the unit buffers' nets and
the framer's row bits, which cross the merge there on their way to the
banks. The vertical capacity there, not the channel mouths alone, is what
the next floorplan step has to free.

Global routes in sessions of their own (release-1.0, top-route-15, top-route-16)
--------------------------------------------------------------------------------

release-1.0 ran the global-route stage of commit 6309ff9, which puts the
antenna diodes on every net within 30% of the ratio. Its full routes gave:

.. list-table::
   :header-rows: 1

   * - After
     - Setup (slow)
     - TNS
     - Hold
   * - route around the first diodes
     - -0.21 ns
     - -6.14 ns
     - -0.04 ns
   * - timing repair
     - -0.84 ns
     - -31.6 ns
     - -0.03 ns
   * - repair round 1
     - -1.53 ns
     - -9.9 ns
     -
   * - repair round 2
     - -1.45 ns
     - -15.8 ns
     -
   * - last antenna diodes (2,412 in five rounds)
     - -1.66 ns
     - -7.9 ns
     - +0.02 ns

The stage left 212 nets over the antenna ratio and slews of up to 6.97 ns
on unit-buffer nets. Two things stand out in its log. After the electrical
repair's incremental route (247 buffers on 155 nets) the timing repair began
at -5.72 ns, against -0.21 ns on the full route before it, so it worked on
loops that the next full route removed again::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.716 |     -115.8 | ...
    final |      29 |     324 |      128 |      0 |    45 |    +0.1% |   -0.257 |       -0.4 | ...

And the last full route, in the session that placed the last diodes, is far
from what the same database gives when it is routed again in a new session:

.. list-table::
   :header-rows: 1

   * - Route of release-1.0's final global-route database
     - Setup
     - TNS
   * - guides as saved by the stage
     - -1.66 ns
     - -7.94 ns
   * - full route in a new session
     - -0.13 ns
     - -0.58 ns
   * - a second full route in that session
     - -0.16 ns
     - -0.51 ns
   * - another after ``pin_access`` again
     - -0.16 ns
     - -0.51 ns

A second route in one session moves setup by 30 ps, so the router's own
history is not the cause. What differs is the antenna repair earlier in the
session, the same step after which every timing repair stopped with EST-0104
(top-route-12). Detailed routing follows the saved guides, so release-1.0
routed on the -1.66 ns guides.

top-route-15 ran the repair session again from release-1.0's first diodes,
with a full route after the electrical repair and after each timing repair
in place of the incremental routes. top-route-16 then split the stage into
sessions: the repair session ends by writing its database, the last diodes
go in on a full route of a new session, and the last full route has a
session of its own (``global_route_antennas.tcl``,
``global_route_final.tcl``). Its last diodes are placed without the ratio
margin of the first ones, since with it release-1.0's last repair took over
2,400 diodes.

.. list-table::
   :header-rows: 1

   * - After
     - release-1.0
     - top-route-15
     - top-route-16
   * - electrical repair, full route
     - (incremental route)
     - -0.76 ns (TNS -11.4 ns)
     - the same
   * - timing repair, full route
     - -0.84 ns (TNS -31.6 ns)
     - -0.36 ns (TNS -6.7 ns)
     - the same
   * - repair round 1
     - -1.53 ns
     - -0.40 ns (TNS -2.6 ns)
     - the same
   * - repair round 2
     - -1.45 ns
     - -0.18 ns (TNS -1.3 ns)
     - the same
   * - repaired database, full route in a new session
     -
     -
     - -0.30 ns (TNS -2.6 ns)
   * - last diodes
     - 2,412, routed in the same session: -1.66 ns (TNS -7.9 ns)
     - 2,817, routed in the same session: -0.35 ns (TNS -2.9 ns)
     - 3,386, routed in a new session: -0.31 ns (TNS -3.6 ns), hold +0.03 ns
   * - nets over the antenna ratio at the end
     - 212
     - 219
     - 201

top-route-15 and top-route-16 are the same run up to the end of the repair
rounds, and each full route there took 5 to 6.5 minutes. The repairs now
hold what they reach to within 0.2 to 0.4 ns.

The antenna repair of global route does not hold. Each full route after it
lays the long nets out again. top-route-16's last repair began with 429
nets over the ratio and still found 58 in its fifth round, and the next
full route left 201. The worst slews after that route are on the same kind
of net, from the unit buffers at the spine's edge to the SRAM rows and the
tiles, at 4.5 to 5.3 ns against 2.51 ns (227 slew and 43 capacitance
lines; release-1.0: 216 and 35). Detailed routing
with its own antenna rounds did not converge on them in release-1, so from
commit 258183f it routes without them and the nets over the ratio stay open
at sign-off.

A global route of top-route-16's tree with the derates advised for this
kit on Metal2 and Metal3 (0.65 and 0.50, against 0.30 and 0.20)
was still removing overflow after 57 extra rounds of its first route, over
an hour, when it was stopped. It still routed on both top metals, which
release-1.0's sign-off then showed to be outside the specification's
routing layers (``runs/release.rst``), so the next runs start from
Metal2 to Metal5 again.

top-route-17 then built the top again from synthesis with signals on Metal2
to Metal5 (commit c7dccbf). Placement and the built tree are as before
(-0.04 and -0.08 ns, hold +0.05 ns), and the first full route ended without
overflow, at 35.8% of the derated tracks, but at -9.38 ns (TNS -316.9 ns,
hold -2.13 ns), as top-route-12's -7.55 ns did on the same layers. That
route comes before the electrical repair, whose buffers break the long
nets: the repair session's first full route, in a new session after the
repair and the first diodes, gave -0.47 ns (TNS -10.1 ns). The run was in
its timing repair when this record was written.


Port registers clocked early
----------------------------

Sign-off holds every register on a port path within 0.5 ns of the mean
clock arrival of the ``clk`` flops (3,197 of them at the top, macros left
out). release-1.0 missed by 33 ps:

.. code-block:: text

   fail   port_skew/func/slow_1p08V_125C/clk: 0.53268 ns (at most 0.5),
          u_merge/final_list[160]$_DFF_P_/CLK at 2.928, mean 3.46; 10 of 756 port registers over

``u_merge/final_list[160]`` is no output register. It counts as a port
register because it heads scan chain 5 (``scan_in[5]`` to its SCD pin). The
other early ones are the bank command flops. The tree builder balances each
gated clock net on its own, so the small trees under a clock gate end ahead
of the large ones beside them. On top-route-17's built tree at the slow
corner, the mean arrival under ``u_merge/u_gate_compare`` (108 flops) and
``u_gate_final`` (192) was 3.13 and 3.15 ns, under the bank command gates
(9 flops each) 3.34 to 3.57 ns, and under the pair, capture, framer and read
gates 3.67 to 3.89 ns, against a mean of 3.72 ns. The same registers were
already early on release-1.0's built tree, and routing moved them by up to
0.14 ns more.

From commit 097949e, ``cts_port_skew.tcl`` runs on the built tree before the
timing repair. On each leaf net, the port registers that arrive more than
0.2 ns before the mean get a delay cell of their own (``sg13g2_dlygate4sd1_1``
to ``sd3_1``, the smallest that serves). Applied alone to a copy of
top-route-17's ``4_cts.odb`` with estimated parasitics, one corner loaded at
a time, it inserted nine cells:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Worst port register, before
     - After
   * - slow
     - 3.724 ns
     - -0.580 ns (``final_list[164]``)
     - +0.278 ns (``entry[105]``, late side)
   * - typical
     - 2.469 ns
     - -0.372 ns
     - +0.257 ns
   * - fast
     - 1.767 ns
     - -0.268 ns
     - +0.232 ns

The touched registers' worst setup slack at slow went from +0.004 to
+0.308 ns into them and from +3.801 to +3.473 ns out of them, and hold at
fast from +0.208 to +0.183 ns into them. The worst clock-pin slew at typical
among them is 113 ps (limit 150 ps). The full clock-tree stage with the step,
the shift mode (limit 1.5 ns) and a routed result were not yet run at this
record.

Flat hold at the tower inputs
-----------------------------

release-1.0's flat timing read hold -0.0078 ns at the fast corner from
``tower_data[131]`` and ``tower_data[145]`` into the framer, where sign-off
read +0.035 ns. Both time the same layout with the same extraction, Liberty,
derates and driving cells. They differ only in the register that the input
budgets count from: the constraints take the register nearest the mean
clock arrival of the level's registers, macros left out. Sign-off reads the
top with the tiles and SRAMs as macros (mean 1.519 ns at fast over 3,197
sinks, reference ``u_merge/entry[32]``). Flat timing links the tiles as
netlists, so their 8,628 flops entered the mean (1.474 ns over 11,837 sinks)
and a tile flop became the reference, with an early arrival 43 ps before
sign-off's.

.. list-table::
   :header-rows: 1

   * - ``tower_data[131]`` to ``u_framer/row_lower[131]``, func, fast
     - Flat, release-1.0
     - Sign-off
     - Flat, commit db6deda
   * - reference clock arrival
     - 1.4005 ns
     - 1.4434 ns
     - 1.4434 ns
   * - data arrival
     - 1.6396 ns
     - 1.6825 ns
     - 1.6825 ns
   * - capture clock
     - 1.7016 ns
     - 1.7016 ns
     - 1.7016 ns
   * - slack
     - -0.0078 ns
     - +0.0351 ns
     - +0.0351 ns

From commit db6deda flat timing holds the tiles' and SRAMs' clock pins at 0
while it reads the mode constraints, so the budgets count from the same
reference as sign-off's. Run flat-recheck-1 ran the check at that commit on
release-1.0's sign-off netlists and SPEF (3 threads): hold at the fast corner
+0.0351 ns in both modes, setup at the slow corner -2.1429 ns on 122
endpoints, as in sign-off. The check's bad-input cases still fail as they
should, but they run at the tile only and do not reach the new step.

Global route on Metal2 to Metal5 (top-route-17)
-----------------------------------------------

top-route-17 was continued from its built tree with the global-route
sessions of commit 159f4db: the first route with the electrical repair and
the first diodes, the repair session, the antenna session, the final
session with a last electrical repair, and the guides session, which routes
the final netlist in full and puts diodes on the nets that this route
leaves over the antenna ratio. Every full route below is a route of the
whole top at the slow corner, 8 threads.

.. list-table::
   :header-rows: 1

   * - Session, full route
     - Setup
     - TNS
     - Hold
   * - first, before any repair
     - -9.38 ns
     - -316.9 ns
     - -2.13 ns
   * - repair, around the first 1,375 diodes
     - -0.47 ns
     - -10.1 ns
     - -0.02 ns
   * - repair, after the electrical repair
     - -0.66 ns
     - -38.8 ns
     - -0.01 ns
   * - repair, after the timing repair
     - -0.27 ns
     - -2.7 ns
     - +0.01 ns
   * - repair, round 1
     - -0.26 ns
     - -1.9 ns
     - +0.02 ns
   * - repair, round 2 (6 buffers, 33 cells resized)
     - -2.69 ns
     - -46.9 ns
     - -0.29 ns
   * - antenna session, same netlist in a new session
     - -0.19 ns
     - -0.7 ns
     - +0.02 ns
   * - final session, after 743 more diodes
     - -3.79 ns (overflow 1 after 100 rounds, 7.40 m)
     - -38.9 ns
     - -0.14 ns
   * - guides session, after 136 repair buffers
     - -0.51 ns (no overflow, 7.25 m)
     - -9.8 ns
     - +0.02 ns

The figures jump with small changes. Repair round 2 touched 39 cells and
its route lost 2.4 ns, which the next session's route of the same netlist
did not show. The antenna session's 743 diodes stand beside gates in the
crowded bins, and the next route needed all 100 extra rounds, left one
gcell of overflow, grew the wire by 3% and lost 3.6 ns. A route in a new
session is therefore no guarantee either: what the guides hold is known
only from the route that writes them. The final session now repairs slew
and capacitance on its route (40 slew, 36 capacitance and 46 fanout
violations; 136 buffers in 102 nets) and leaves the routing of those nets to
the guides session, whose route read 27 slew and capacitance lines, against
129 on the final route before the repair.

The guides session's route left 222 nets over the antenna ratio. Its repair
put 476 diodes beside them and routed those nets again incrementally, and
the guides then held no net over the ratio. Detailed routing of these
guides started at 17:39 at 8 threads.

Extraction and the router's wires
---------------------------------

The refused wires are not the ones that the router wrote. ``eco.tcl``
extracts the routed top before it repairs, and the extraction rewrites the
wire of every net that it reads. The router writes each segment and each via
as a path of its own; after extraction, 35,408 of release-1.0's 38,064
routed nets hold ordered paths of many points instead. The router reads
these back correctly except where a path ends on an extended point. There it
drops the point before the extended one, and where that point is a corner it
is left with a diagonal, which the first worker whose window holds it
refuses. Only macro and port pins are reached by a wire that ends on an
extended point (a standard-cell pin is reached through a via), so only their
nets are refused. ``net1128`` after extraction, as ``write_def`` gives it,
and the router's reading of it:

.. code-block:: text

   + ROUTED Metal1 ( 213600 255780 ) Via1_YY ( 215040 * ) ( * 238560 ) ( 215165 * ) ( * 238140 0 ) ;
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(215.165, 238.14) end=(215.04, 238.56), layer Metal2 on net net1128

In the routed database the same wire is four paths of two points and a via,
and the router reads it as written. A scan of release-1.0's extracted wires
for the pattern finds 2,774 nets: 2,003 SRAM nets, 753 tile nets and 18 port
nets, out of the 5,579 nets on a macro or a port. Every net refused in the
runs below is among them. A routing attempt stops in the first batch of
workers that meets one and names only the nets of that batch, which is why
each retry named a new set of about a hundred.

``eco.tcl`` now keeps a copy of every routed wire through the extraction and
puts it back on each net that the repair leaves alone, and the changed nets
lose both. In a test with seven nets changed and one removed, all 38,056
kept nets decoded exactly as in the routed database. Neither
``detailed_route`` nor ``extract_parasitics`` has an option for this. A DEF
written after extraction holds the same ordered paths (read into a fresh
session, it gave the same 2,774 nets), so a DEF session helps only where the
DEF is written before the extraction.

The runs below are on release-1.0's routed database at four threads. The
ECO's repair was the same in both of its runs (1,491 buffers, 1,179 resized
cells, 6,095 changed nets, wires of 4,604 removed).

.. list-table::
   :header-rows: 1

   * - Run
     - Refused nets
     - First pass
   * - ECO before the change
     - 69 named in the first minute of the first pass, 27 minutes into the
       stage (stopped by hand)
     -
   * - wires of five ordinary nets removed after extraction
     - 143, in the first 43 s of the first pass
     -
   * - the same without extraction
     - none
     - 310 violations, 1 min 41 s
   * - the same after extraction, with the routed wires put back
     - none
     - 310 violations, 1 min 21 s
   * - ECO with the routed wires put back
     - none
     - 73,343 violations, 22 min 35 s, 8.10 m of wire

The ECO's routing then went from 73,343 violations to 12,884, 11,134, 4,362,
3,485, 3,228, 3,090, 2,943, 2,794, 2,704 and 2,503 after the eleventh pass,
81 minutes in all. The twelfth stood at 20% for ten minutes and was stopped.
The later passes took longer each (15 minutes for the eleventh), and 2,336
of the last 2,503 violations lie on TopMetal1 and TopMetal2. The repair's
cleared and new nets took those layers from 114 and 37 mm of wire in the
routed database to 301 and 149 mm, and the whole top from 6.18 m to 8.10 m,
after an incremental global route of 21 minutes that ended with congestion
(GRT-0115). So the ECO now routes among the kept wires, but a repair of
6,095 nets had not converged after 81 minutes at four threads. Its antenna
rounds, fill, extraction after routing and sign-off did not run. The ECO run
destroyed the changed nets' copies without putting them on the nets first,
which logged ODB-0062 warnings up to the message limit. ``eco.tcl`` now puts
them back before it destroys them, and only the wire test above ran with
that form.

