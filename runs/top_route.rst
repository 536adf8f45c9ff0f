Top from placement towards GDS (top-place-11, top-route-1 to top-route-5)
=========================================================================

These runs follow top-place-10 (placed WNS -8.35 ns). All are at 7.14 ns at
the slow corner with 5% derates and 0.21 ns setup uncertainty, on the routed
tile's views.

Placed timing
-------------

The merge's last three stages became a three-list rank merge: one stage of
192 ET comparisons between the three lists of eight, then one stage that
reads each entry's place from those thermometer codes and selects the best
eight, which the output sends one per cycle. The sequencer now works out its
next state for each kind of bus cycle (no beat, a beat within an event, a
first beat) and lets ``tower_valid`` and ``tower_first`` select one, so the
bus reaches its registers through a single mux. The flow's SDC no longer
times paths from ``test_mode`` and keeps only the hold of paths from
``scan_en``, since sign-off holds both by case analysis. Latency stays 22
cycles and the interval 40.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - top-place-10
     - (before)
     - -8.35
     - -6,883
   * - top-place-11
     - rank merge, per-kind sequencer, setup repair after placement
     - -0.16
     - -0.43
   * - top-route-1
     - and ``scan_en`` and ``test_mode`` exceptions in the flow's SDC
     - -0.01
     - -0.01

The last placed path of top-route-1 is the bus into a bank's command
register, which the plan fixes at one cycle::

    PATH -0.01 logic 3 buffers 5 cell 2.69 wire 3.88 arrival 6.57 | tower_valid -> u_bank_1/command_addr[5]

The merge grew from 6,696 to 11,458 cells (25,742 for the top's own logic).

Clock tree and global route (top-route-1)
-----------------------------------------

The tree gives the clk flops 1.24 to 3.42 ns of insertion; after the repair
on the built tree setup is +0.08 ns and hold +0.05 ns (346 hold buffers).

With the wide-spacing rule on every level of the tree and a flat 0.3 derate,
global route overflowed at 2,368 places around the spine ends of the SRAM
rows and did not converge. With the rule on the root and trunk only and
derates of 0.30, 0.20, 0.15 and 0.10 on Metal2 to Metal5 (over the SRAM rows
Metal5 alone carries the bus and bank nets), it ended with no overflow at 30%
usage. After its repair setup was +0.05 ns and hold +0.036 ns. The antenna
diodes (1,471 beside the tiles' edges before routing, 722 from repair) left
setup at -0.58 ns on a bus input buffer driving 0.5 pF and hold at -0.06 ns
on SRAM data pins, both for the ECO stage.

Detailed routing did not converge: 43,451 violations after the first pass,
26,684 and 25,594 after the next two, about 14,000 of them Metal2 shorts.
The cells in 50 um bins reached 80-88% at the spine's edges, where the unit
and port buffers all stood in one column, although the spine as a whole is a
quarter full. The run was stopped after 50 minutes of detailed routing.

Spreading (top-route-2 to top-route-5)
--------------------------------------

top-route-2 placed at a density of 0.45 with Metal2 derated 0.45: the edge
bins stayed at 75-83%, because the buffers are placed by script, and global
route ended with an overflow of 41 (Metal5 22, Metal2 9, Metal3 9) beside the
left column's SRAM rows. top-route-3 (Metal3 0.15, Metal5 0.05) was stopped
in global route. The fix is in the buffers' placement: they are now dealt
round eight columns 8 um apart at each spine edge.

The first spread (eight columns, top-route-4's first attempt) still left 86%
bins, because consecutive buffers of one channel share its height. The
buffers are now dealt round twelve columns 9 um apart and six heights 10 um
apart.

top-route-4 (density 0.60, buffers spread, derates of top-route-1) places at
0.00 ns and routes globally without overflow, but the edge bins still reach
80-90%: the merge's own cells now fill the band beside the buffers. Its
first detailed-routing pass ends with 47,211 violations (17,055 Metal2
shorts), no better than top-route-1. Unlike top-route-1 it ran on: 28,816, 27,965, 9,577, 4,903 and 3,580
after the second to sixth passes, and it ended with the session before it
finished. top-route-5 adds cell padding (two sites
each side in global placement, one in legalisation) and also routes globally
without overflow; its hold repair at global route stays at -0.20 ns on
u_bank_5's SRAM data pins at the fast corner.

What this shows. A separate run of the detailed router on top-route-4's
global route, stopped after two passes so that it wrote its violation
report, gives 17,501 violations, 14,363 of them on Metal2, and 12,278 of
those involve a net of the merge. They lie at x 1,100 to 1,400 um and y 900
to 1,400 um, where the merge sits in the middle of the spine::

    violation type: Short  on Layer Metal2  (7,569)
    violation type: Metal Spacing  on Layer Metal2  (6,787)
    100 um bins with most Metal2 shorts: (1,200, 1,200) 567, (1,200, 1,300) 393, (1,300, 1,100) 386

The rank merge's selection (eight ranks, each an OR over up to 24 entries of
24 bits) and its 192 comparators are wired densely, and the placer packs its
11,458 cells into clumps (the green clusters in the picture). Global route
does not see it, because the merge's wires are short and cross few of its
tiles' edges. The next step is to give the merge room: a fence or padding
for its cells alone, so that its pin density falls, and a detailed-routing
run judged on that region first.

Detailed routing run out (top-route-6)
--------------------------------------

top-route-6 is top-route-4's global route, routed again from its saved
database at eight threads. The passes repeat top-route-4's exactly up to the
sixth and then go on:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 3
     - 4
     - 6
     - 7
     - 9
     - 11
     - 12
     - 13
   * - Violations
     - 47,211
     - 27,965
     - 9,577
     - 3,580
     - 2,507
     - 1,679
     - 847
     - 611
     - 566
   * - Minutes
     - 14
     - 13
     - 15
     - 6
     - 6
     - 9
     - 16
     - 19
     - 47

The thirteenth pass took 47 minutes for 45 violations, most of it on one
thread, so the run was stopped after three hours. The router's report after
the eleventh pass places 765 of its 847 violations in the square from 1,100
to 1,400 um in x and y, and 832 of them involve a merge net::

    violation type: Short  (480)    violation type: Metal Spacing  (366)
    100 um bins: (1,200, 1,200) 164, (1,200, 1,300) 143, (1,300, 1,100) 142, (1,100, 1,300) 133

Merge density (top-route-7)
---------------------------

The merge's clumps come from global placement. At a target density of 0.60
it packs the merge into the middle of the spine and leaves the spine's top
quarter, between tiles 0 and 5, empty. We placed the top at three densities
and counted, in 50 um bins of the spine's interior (x 1,000 to 1,350 um), the
cell area and the signal pins:

.. list-table::
   :header-rows: 1

   * - Density
     - Placed WNS (ns)
     - Densest bin
     - Bins over 60%
     - Pins per um2, densest bin
     - Merge from y (um)
     - to y (um)
   * - 0.60 (top-route-4)
     - 0.00
     - 75%
     - 22
     - 0.27
     - 558
     - 1,760
   * - 0.45
     - -0.03
     - 66%
     - 2
     - 0.20
     - 474
     - 1,941
   * - 0.50
     - -0.01
     - 65%
     - 2
     - 0.11
     - 312
     - 2,262

The merge's extent is the 2nd to 98th percentile of its cells. At 0.50 the
merge fills the whole spine evenly (the picture of the placed top), so the
flow now places at 0.50. top-route-7 is that flow: placed at -0.01 ns, and its
global route ends with no overflow at 36% of the derated tracks (44% on
Metal2). It was stopped in the repair after global route when the tile gates
changed (RTL freeze), and top-route-8 repeats it on the frozen RTL: placed
at -0.02 ns (TNS -0.04 ns), global route with no overflow at 35%. Its hold
repair after global route ran for over 45 minutes on a few SRAM data pins
and was stopped; top-route-9 found its cause (below).

First full sign-off of the top (top-route-6b)
---------------------------------------------

To run the top's sign-off once before a clean route exists, top-route-6b
takes top-route-4's global route through only two detailed-routing passes
(28,816 violations), with no antenna repair after routing and no timing ECO,
and finishes it to GDS. It is a development layout, not the flow's result.
Its sign-off run is described in ``top_signoff.rst``. The picture
``iso_engine_routed.png`` now shows top-route-9's layout, which has no
router markers.

Early SRAM clocks (top-route-9)
-------------------------------

top-route-9 starts from top-route-8's placement. The hold misses that the
repair after global route chased were on the SRAMs' data pins at the slow
corner, where the macro's hold time is 0.6 to 0.8 ns. The tree builder had
balanced each macro's clock pins to the flops with a chain of 5 to 10 delay
buffers (87 in all), so ``u_bank_0/u_sram_lo`` was clocked at 3.84 ns, 0.20
ns after the row register that writes it (placement parasitics). On the
global route's parasitics the chain came out slower, the macro's clock was at
4.91 ns against the row register's 3.76 ns, and hold missed by 0.86 ns::

    hold u_framer/row_upper[281] -> u_bank_0/u_sram_lo/u_macro/A_DIN[9], slow corner
      placement parasitics:    clock 3.84 ns at the macro, slack +0.55 ns
      global-route parasitics: clock 4.91 ns at the macro, slack -0.86 ns
      without the delay chain: clock 2.93 ns at the macro, slack +1.45 ns (placement)

The plan clocks the macros about 0.4 ns ahead of the flops around them. The
top's clock-tree stage now takes the chains out before its repair
(``cts_sram_early.tcl``), so each macro hangs on its bank's clock net and sees
the clock about 0.7 ns before the row register. The repair on the built tree
then needs 89 hold buffers in place of 362, and ends at setup -0.12 ns (TNS
-0.26 ns) and hold +0.05 ns on placement parasitics. The closest path through
a macro pin after the change is the BIST's write data, at +0.46 ns.

Global route was tried twice from the same tree, side by side:

.. list-table::
   :header-rows: 1

   * - Derates, Metal2 to Metal5
     - Result
   * - 0.65, 0.50, 0.15, 0.15
     - overflow after the stock 30 extra iterations; the router then dropped
       the tree's wide-spacing rule on four clock nets and began again. Stopped
       after 22 minutes.
   * - 0.30, 0.20, 0.15, 0.10 (the flow's)
     - no overflow, 36.6% of the derated tracks (44% on Metal2, 49% on
       Metal3)

The stage took 20 minutes with its repair, against over an hour on
top-route-8. Its repair ended at setup -0.27 ns and hold -0.19 ns, the hold
on the tiles' row-data inputs from the bank read registers. The antenna
repair then added 853 diodes and 541 jumpers, and the stage's last report is
setup -0.67 ns (TNS -4.96 ns) in the merge, with slew up to 4.9 ns against
2.5 ns on long nets. Those nets carry three times the capacitance that
placement estimated: ``row[27]``, 1.1 mm from a row register to its unit
buffer, has 0.20 pF on placement parasitics and 0.59 pF on the global
route's.

Detailed routing (top-route-9)
------------------------------

The router reached no violations in ten passes (41,428 after the first, 794
after the fourth, 0 after the tenth) in 22 minutes on eight threads. Its
antenna repair then took three rounds (183 nets and 375 diodes, 21 nets and
56 diodes, 2 nets and 2 diodes), each followed by a short routing, and left
no antenna violation. The whole stage took 42 minutes, against over three
hours without converging for top-route-4's placement at a density of 0.60.

Timing ECO (top-route-9)
------------------------

On the flow's own extraction the routed top stood at setup -0.96 ns (TNS
-20.6 ns) and hold -0.06 ns. The ECO stage (``eco.tcl``, flow variant
``eco``) repairs on that extraction, but it has not yet routed its repair:

.. list-table::
   :header-rows: 1

   * - Try
     - Repair
     - Routing
     - Result
   * - 1
     - repair_design, setup and hold repair (198 buffers, 118 resized cells,
       12 hold buffers; estimated setup -0.39 ns)
     - incremental global route, detailed routing among the kept wires
     - stopped at once with DRT-1010 on 137 nets: the router cannot read back
       its own wires that end on off-grid SRAM and tile pins with an extended
       point
   * - 2
     - as 1
     - and the wires of every net with an extended point (5,507) removed
       after the incremental global route (removed before it, they made it
       route each net again, and it had not ended after seven minutes)
     - first pass at 478,348 violations at 60%, against 39,492 for the base
       run's whole first pass; stopped
   * - 3
     - repair_design buffering every net over 1.0 ns of slew (1,232 buffers,
       806 resized cells), setup and hold repair (estimated -0.37 ns, 48 hold
       buffers)
     - incremental global route of the 5,023 changed nets
     - had not ended after ten minutes; stopped
   * - 4
     - as 3
     - every wire removed, full global route (two gcells with an overflow of
       one), detailed routing from the guides
     - no violations after eight passes, but the antenna repair that followed
       found 550 nets, and its 869 diodes congested the guides so far that the
       router refused them (DRT-0352)
   * - 5
     - as 3
     - as 4, with antenna repair on the global route first
     - the router refused the repaired guides (DRT-0352)
   * - 6
     - as 3
     - as 5, with 100 extra global-route iterations in place of 30
     - global route without overflow (37.7% of the derated tracks); its
       antenna repair (605 nets; 469 jumpers and 359 diodes) left no
       violation, and the router took the guides. Its detailed routing had
       not ended when this record was written

The repair itself is cheap (ten minutes with extraction); the routing of it
is what is open. The flow therefore finishes the top from the base run's
routed database (``TOP_FINAL_VARIANT = base``), and ``make top-eco`` carries
the sixth try's settings for the next run.
