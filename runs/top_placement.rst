Top through placement and global route (top-place-1 to top-place-9)
===================================================================

The top was built on the tile's views, first the early abstract from the
placed tile and later the routed tile's views, with the units and spine of
the floorplan in the specification. The runs below are the ones that changed
something; all are at 7.14 ns at the slow corner with 5% derates and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels (read / bank), spine
     - Die (um)
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Global-route overflow (total)
   * - top-place-2
     - 80 / 60, 350 um
     - about 2,110 square
     - -25.41
     - -6,778.58
     - not finished
   * - top-place-3
     - 80 / 60, 350 um
     - about 2,110 square
     - not recorded
     - not recorded
     - 272,295 (87% of the derated resources in use)
   * - top-place-8
     - 125 / 85, 350 um
     - 2,381.40 square
     - -8.66
     - -6,549.12
     - 1,378 (30.5% in use)

Congestion. With the plan's 80 um read channel and 60 um bank channel the
placer spread logic over the tiles' outlines and global route overflowed on
every tile and in the read channels. The overflow was mapped by region with
flow/iso_engine/overflow.tcl, and the channels were widened from it to 125 um
and 85 um, which took the total overflow from 272,295 to 1,378; what remains
lies over SRAMs 0 and 1 and in bank channel 0 and the read channel of tile 1.
The die is 2,381.40 um square, against the specification's 2.11 mm estimate,
so the outline is not fixed yet.

Timing. Two causes dominate the remaining slack in top-place-8::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_bank_4/command_addr[4]$_DFF_PN0_ (recovery check)
    -3.800 slack (VIOLATED)

    Startpoint: u_merge/entry[474]$_DFF_P_
    ... u_merge/u_merge_45 (about 30 cells of the 4+4 merge) ...
    arrival past 13 ns against a 7.14 ns period

The first is the reset path through the test-mode bypass, which the flow's
SDC times as a clk-synchronous input while test_mode is static in each mode;
the sign-off modes hold test_mode by case analysis, so the flow's SDC needs
the same treatment with a stated reason. The second was an RTL long path:
the odd-even merge of two kept lists took three compare-exchange layers in
one cycle. The merge was rewritten to a rank merge (one compare, one count,
one select) after this run, and the top has not been placed with it yet: the
first global placement of the new netlist stopped with GPL-0305 (RePlAce
diverged), which is the next thing to look at.

Not reached: clock tree, routing and GDS of the top, so no sign-off figures.

Later run (top-place-10). With the rank merge in the RTL, port and column
buffers at the spine edge, each bank's read register held beside its
macro's data pins, a 110 um read channel and the tower pins split evenly
over the three west units, the die is 2,336.04 um square (spine 541.9 um)
and global route leaves a total overflow of 59 (Metal2 4, Metal3 18,
Metal4 2, Metal5 35). Timing is still far off: WNS -8.35 ns at placement
and -9.13 ns at global route, TNS -6,883 ns. The worst paths are now in
candidate_merge's later stages (best of two plus one exchange layer, 19
logic levels; the output selection by index and the final exchange layers,
17 to 19 levels), each of which needs a register split, then the
tower_valid input into the sequencer (-2.6 to -3.6 ns). The plan's
one-cycle paths are met: row register to SRAM data in +0.75 ns, SRAM data
out to read register +0.90 ns, read register to tile input +1.37 ns.
runs/iso_engine_placed.png showed this placement; it now shows top-route-11's (top_closure.rst).

Floorplan and flow checks on the placed top (top-place-12)
----------------------------------------------------------

The top's placement, built again at commit 81f2cf6 as CI builds it, was held to the top's
targets by ``make top-check-floorplan`` and to the flow check by ``make top-ci``. The first
flow check, on the placement from the commit before, failed twice::

    FAIL constrained: check_setup found 1 kinds of problem: Warning: There are 6 unconstrained endpoints.
    FAIL supply_pins: 13742 cell supply pins on no net: unit_buffer_1952/VDD unit_buffer_1952/VSS ...

The six endpoints are the tiles' ``test_mode`` pins, behind the flow SDC's false path from
``test_mode``. The flow check now reads the func and shift constraints, in which ``test_mode`` is a
case-analysis constant, and neither reports an unconstrained endpoint. The supply pins belong to
the cells that placement adds after the power grid (port, unit and repair buffers, scan buffers),
which the flow connects only from the tree stage on. ``place_repair.tcl`` now connects them before
it writes the placed database. We compared the two builds instance by instance and net by net:

.. list-table::
   :header-rows: 1

   * - Database
     - Without the connection
     - With it
   * - 3_place.odb
     - 13,742 supply pins on no net
     - all connected; every instance, location and signal net the same
   * - 4_cts.odb
     - WNS -0.08 ns, TNS -0.10 ns, hold +0.05 ns
     - identical in every instance, location and net, and in these figures

The floorplan check then passes all 22 checks, among them::

    PASS pins: 375 of 375 signal pins on their edges (26 cand_* east, 1 clk south, 39 reg_* south, ...)
    PASS macro_orientation: 6 */u_sram_lo/* in MX or R180, 6 */u_sram_hi/* in R0 or MY, 6 u_tile_* in R0 or MY
    PASS halo: 604 rows and 34722 placed cells kept 2.0 um from 18 macros
    PASS chain_scan_in[1]: scan_in[1] to scan_out[1] through 542 scan flops and the macro chains u_tile_0/scan_out[0], u_tile_0/scan_out[1] on clk

The failing copy of the placed top (``tests/cases/make_bad_top.tcl``) fails exactly the ten
checks of its faults: outline, pins, north edge, lo orientation, halo, plain channels, the routing
setting given as TopMetal2, VDD's supply layers, chain 0 (a flop on ``clk``, and its last flop
named as a synchroniser's first stage) and chain 3's break. The copy with an SRAM turned
R90 fails the flow check's macros item. The compared builds were not routed.

A make signoff from a clean clone of commit 81f2cf6 (run top-route-22, 8 threads) rebuilt both
levels with this placement step. The tile signs off again (SIGNOFF PASS, setup +0.182 ns, hold
+0.031 ns). The top's figures are those of top-route-21 (setup -1.0799 ns, hold -0.033 ns at fast,
73.225 mW), with routing, DRC, LVS, levels, power and IR passing and antenna, slack, clocks and
electrical open; the floorplan check passes its 22 checks on the final top. Of the checks of our
own, idle power, scan flush and TopMetal2 spacing pass, flat timing and strict antenna fail as on
top-route-20 and top-route-21.
