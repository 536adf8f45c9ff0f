=========================================
Tower isolation engine: release notes
=========================================

Release 1.0
===========

Release 1.0 is the hand-off of run release-1.0, built from commit 258183f. It is **not signed
off**. The tile ``iso_tile`` passes sign-off, and the top ``iso_engine`` is routed to GDS but ends
SIGNOFF FAIL. Chip integration can place and power the block from this release and try its
timing, but the layout breaks the specification's routing layers and misses setup, so it is not a
layout to tape out.

What it contains
----------------

The hand-off set of both levels (GDS with the tiles and SRAMs merged into the top's, LEF, Liberty
at the slow, typical and fast corners, netlists with and without supply pins, SPEF at the maximum
and minimum RC corners, and the SDC of the ``func`` and ``shift`` modes), described in *Tower
isolation engine: hand-off set*. Its manifest, with each file's size, SHA-256, run and commit, is
``runs/release-1.0_manifest.tsv``.

Closed
------

* The specification, interface, design review, reference model and testbench. The RTL of both
  levels at six lanes, frozen at commit b8d82f7. Event rate (every 40 cycles), latency (22 cycles,
  42 at four lanes) and seed positions (6) are measured by the sign-off bench.
* The tile, signed off in release-1.0 (SIGNOFF PASS, 29 checks): setup +0.182 ns, hold +0.031 ns,
  8.19 mW, 0.378 mm2.
* The top's function checks: bench, coverage, mutants, equivalence, gate-level simulation and
  crossings pass, as do its placement, grid, LVS, IR drop (0.147%), parasitics, constraints,
  exceptions and power checks. Hold is met at every corner and mode (+0.035 ns).
* The clock insertion delay through the hierarchy (2.34 to 3.96 ns against 5.1 ns), the raw
  reset through test mode's bypass (+1.00 ns in flat timing) and idle power (7.73% of full load at
  the typical corner, 7.75% at the slow corner, against 15%).
* The hand-off set builds from a clean checkout, and its pin checks pass at both levels. The scan
  flush and the TopMetal2 spacing check pass on the release layout.

Power at full load is 117.92 mW at the typical corner (standard cells 51.19 mW, clock network
47.21 mW, SRAMs 19.55 mW) and 98.52 mW at the slow corner, and 7.61 and 6.11 mW in the bench's
idle stretch, from ``make idle-power`` on the release layout.

Open
----

Each item has its row in the project's pending list and its record in the run records.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Item
     - release-1.0
     - Next step
   * - Routing layers of the top
     - 799 nets on TopMetal1 and TopMetal2, one TopMetal1 spacing marker (routing and DRC checks)
     - signals on Metal2 to Metal5 again (commit c7dccbf), where global route reads -9.38 ns
       before the electrical repair and -0.47 ns after it
   * - Setup, slow corner
     - -2.143 ns, 122 endpoints, in the merge
     - the global route with full routes before each repair and sessions of their own (commit
       c2b6267: -0.31 ns at global route on the top metals), and the timing ECO
   * - Antenna ratio
     - 235 nets over it
     - diodes that hold through the last full route, or the ECO's antenna rounds
   * - Slew and capacitance
     - 249 slew and 118 capacitance misses at the slow corner, three SRAM data pins at the fast
       corner
     - repair on the final routes
   * - Port-register clock spread
     - 0.533 ns against 0.5 ns
     - balance the merge's output registers
   * - View timing against the layout
     - the inputs with long wires miss by up to 467 ps
     - buffer the inputs at the pins
   * - Flat timing of both levels
     - setup as in sign-off; hold -0.008 ns at the fast corner on two tower inputs, which the
       top's sign-off does not show
     - trace the difference between the two runs
   * - Strict antenna check
     - 614 gates over the ratio in the top's GDS, 2 at 201.1 in the tile's
     - with the antenna item above

How to rebuild it
-----------------

The release layout is rebuilt from its own commit with an empty build folder::

   git checkout 258183f
   make signoff
   make handoff HANDOFF_RUN=release-1.0
   make handoff-check

The run of the release took its top through global route at commit 6309ff9 and was continued
at 258183f, which changes only the detailed-routing stage, so a run at 258183f from the start
gives the same global route. It takes about six hours at the committed eight threads, most of it
in the top's global and detailed routing.
