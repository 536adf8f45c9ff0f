Tile through placement (tile-place-1)
=====================================

The tile was taken through detailed placement at 7.14 ns with scan flops,
inferred clock gates and 5% derates, on a 1:2 outline sized at 58% of the
floorplan's cell area.

Outline. The floorplan database holds 213,152 um2 of cells once ABC's buffers
are removed and the scan flops are swapped in. At 58% that gives a core of
860.16 x 427.14 um and a die of 869.76 x 434.70 um, against the plan's
455 x 910 um estimate. Starting utilization reads 58.01%; after placement and
repair it is 61%.

Timing. The first placement repair left -1.21 ns, all of it on the scan_en
buffer tree that feeds the clock gates' test enables. With that tree repaired
the worst setup slack is -0.04 ns (TNS -0.04 ns) in the kept list, within the
5% target of -0.36 ns::

    detailed place report_wns
    wns max -0.04
    detailed place report_tns
    tns max -0.04

The worst path starts at a lane pair's slot entry and ends at
``u_kept_list.best_et[32]``: 34 cells, arrival 6.53 ns against 6.49 ns
required. The 20-bit rank compare takes 3.2 ns and the rank decode and select
another 2 ns, so ranking seven entries in one cycle sets this path. Shift mode
meets with 24 ns to spare, and the worst hold is +0.32 ns with ideal clocks.

Scan. Two chains of 719 flops each, stitched by location; chain 0 takes the
western half.

Routing estimate. A trial global route, outside the flow, showed no overflow,
with Metal2 at 54%, Metal3 at 58% and Metal4 at 6.5% of their tracks.

Not checked in this run: the clock tree, routed parasitics, hold at the fast
corner and the power grid's drop. The abstract views written from this
database carry no clock latency and no GDS.
