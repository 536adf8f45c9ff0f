Tile to GDS and its sign-off (tile-route-1 to tile-route-4)
===========================================================

The tile was taken from its placement through the clock tree, global and
detailed routing, antenna repair and fill to GDS, and judged by the whole
sign-off run of ``signoff/iso_tile.toml`` after each try. The four tries
differ only in the clock tree's buffer spacing and gate grouping, and in the
setup margin of the repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Mean clock latency, slow (ns)
     - Sign-off
   * - tile-route-1
     - buffer every 100 um, gates in fours
     - +0.078
     - +0.029
     - 1.506
     - all but record
   * - tile-route-2
     - 200 um, gates in eights
     - +0.053
     - +0.026
     - 1.282
     - electrical: a clock buffer drives 16 loads (limit 8)
   * - tile-route-3
     - 150 um, gates in eights
     - -0.082
     - +0.043
     - 1.295
     - slack: one endpoint
   * - tile-route-4
     - as run 3, setup margin 0.15 ns
     - +0.186
     - +0.040
     - 1.291
     - all but record

Run 1 met everything, but its latency of 1.506 ns counts the buf_2 that the
sign-off puts on ``clk`` and so sat just over the tile's 1.5 ns share of the
insertion budget. Widening the buffer spacing to 200 um gave a buffer with 16
loads; 150 um fixed that. Run 3 then missed by 0.082 ns on one path that global
route had estimated at +0.004 ns::

    setup/func/slow_1p08V_125C  -0.082344 ns, u_seed_test.seed_flag[4]$_DFFE_PP_/Q
      to g_pair[2].u_pair.window_box[10]$_DFF_P_/D; 1 of 2916 endpoints miss

Its last gate, an xnor2_1, drives 104 fF with a 1.35 ns slew. A setup margin
of 0.15 ns in the repair after the tree and after global route took the path
to +0.186 ns in run 4.

Figures of run 4: DRC 0 markers, LVS clean, 0 router violations, 0 antenna
violations, clock skew 0.276 ns, port-register skew 0.128 ns (limit 0.3),
clock-pin slew 81 ps at the typical corner (limit 150), 17,391 placed cells,
243,540 um2 of cells (66.3% of the core), 8.21 mW on the workload, static IR
drop 0.055%. Insertion delay from an ideal edge at the tile's ``clk`` pin is
1.00 ns mean and 1.12 ns worst, which is what the views carry to the top.

The record check was the only open item of run 4. The recorded run that
followed on the same database wrote runs/signoff.csv and ended in
SIGNOFF PASS iso_tile (27 checks passed; frozen, macros, rebuilt, levels,
goals and faults have nothing to judge at this level). Not run: the DRC
density rules, which the configuration leaves off.

The same database was signed off again after the top's RTL changed (the
tile is tested where it stands in the top's bench), with the rank merge and
the per-kind sequencer in the bench's top: SIGNOFF PASS iso_tile, 28 checks
passed, the record check matching runs/signoff.csv (setup +0.186 ns slow,
hold +0.040 ns fast, 8.21 mW, latency 22, interval 40).

Run 5 (tile-route-5)
--------------------

The tile was built again after three flow changes that reach it: the flow's
estimated parasitics now carry sign-off's RC corners (capacitance times 1.12
at the slow corner and 0.88 at the fast one, 20 ohm on each via of Via1 to
Via4), the scan swap builds the OR of ``scan_en`` and ``test_mode`` only
where a clock gate needs it (the tile's do), and each timing view is written
from the SPEF of its own corner: the slow view from the maximum RC corner,
the fast view from the minimum one. Before, every corner's view read the
nominal extraction. The RTL and the floorplan are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup, slow
     - +0.186 ns
     - +0.182 ns
   * - hold, fast
     - +0.040 ns
     - +0.031 ns
   * - cells, cell area
     - 17,391, 243,540 um2
     - 17,409, 243,935 um2
   * - clock latency (sign-off)
     - 1.29 ns
     - 1.30 ns
   * - power, workload, typical
     - 8.21 mW
     - 8.19 mW
   * - static IR drop
     - 0.055%
     - 0.051%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)

The slow view's clock-tree path (``max_clock_tree_path`` at ``clk``) went
from 1.124 to 1.149 ns with the maximum RC corner. The sign-off run was made
with ``-D results=`` on the run's own build folder, before the tile's extra
bench joined its configuration; the release run signs the tile off again
from a clean checkout.
