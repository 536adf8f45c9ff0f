Runs
====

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
