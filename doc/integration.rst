=========================================
Tower isolation engine: integration notes
=========================================

``iso_engine`` is delivered as a hard macro for IHP SG13G2. It is a square of 2,336.04 um, holds six
copies of the hardened tile ``iso_tile`` and twelve ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros, and
runs from one supply pair. The chip sees only the top's pins. Events come in on the west edge,
candidates leave on the east edge, and the clocks, resets, register port and scan pins sit on the
south edge under the spine.

The block is not signed off. The layout described here is run release-1.0, the release run at commit
258183f. Its router finished with no DRC violations. From that commit, though, detailed routing runs
without the router's antenna rounds, so the 235 nets over the antenna ratio after routing were not
repaired. The layout also misses timing, and the sign-off finds one TopMetal1 spacing violation and
signals routed above its layer limit (see `Known misses`_). Every table of figures names the run it
comes from, and all of them come from release-1.0. The pin tables are generated from the layout.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Value
     - Run
   * - Outline
     - 2,336.04 x 2,336.04 um (5.457 mm2), fixed at the RTL freeze
     - release-1.0
   * - Core
     - 2,281.44 x 2,283.12 um, its lower left corner at (25.44, 26.46) um
     - release-1.0
   * - Signal pins
     - 375, on Metal3 at the west and east edges and on Metal2 at the south edge, none on the north
       edge
     - release-1.0
   * - Pin grid
     - Metal2 pins on a 0.48 um grid in x and Metal3 pins on a 0.42 um grid in y, counted from the
       block's origin, at least 0.96 um (south) and 0.84 um (west and east) apart
     - release-1.0

The tables below are generated from the routed layout by ``scripts/pin_table.py``, which also writes
the position of every single pin to ``doc/iso_engine_pins.csv``. The signal pins agree with the
block's LEF of release-1.0, as the hand-off set's pin check found (*Tower isolation engine: hand-off
set*, section Results on release-1.0). Positions are for the block placed as drawn (orientation N).
With its origin on the chip's track grid, at a multiple of 0.48 um in x and 0.42 um in y, every pin
lands on a chip track.

.. include:: iso_engine_pins.rst
   :end-before: .. supply pins

The tower bus is shared out over three spans of the west edge, beside the SRAM rows and bank
channels of the three west units, and no pin sits beside a tile. ``tower_valid`` and
``tower_first`` are in the middle span, nearest the centre of the spine. The south pins lie under the
spine between x 895 and 1,437 um.

Several inputs carry a long wire inside the block. Each ``tower_`` pin is wired across the west
column, about 0.9 mm, to its input buffer at the edge of the spine, and four of the ``clk`` scan
inputs are wired far into the block as well. ``clk`` goes to a buffer next to its pin. The chip's
drivers see these capacitances:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Input pins
     - Capacitance (pF)
     - Run
   * - ``tower_data``
     - 0.1015 to 0.3400
     - release-1.0, slow view
   * - ``tower_valid``, ``tower_first``
     - 0.2100, 0.1617
     - release-1.0, slow view
   * - ``clk``
     - 0.0219
     - release-1.0, slow view
   * - ``scan_in[6:1]``
     - 0.0694 to 0.2875
     - release-1.0, slow view
   * - ``scan_in[0]``
     - 0.0078
     - release-1.0, slow view
   * - ``sc_clk``
     - 0.0320
     - release-1.0, slow view
   * - ``reg_addr``, ``reg_wdata``
     - 0.0071 to 0.0366
     - release-1.0, slow view
   * - ``rst_n``, ``sc_rst_n``, ``reg_req``, ``reg_write``, ``scan_en``, ``test_mode``
     - at most 0.0100
     - release-1.0, slow view

The block's sign-off drives every input with an ``sg13g2_buf_2``, the clock pins included, and puts
10 fF on every output. A weaker driver, or more load on an output, is not covered by the port
budgets below. Place the chip's drivers and receivers next to the pins.

Keep-outs
=========

The layout of release-1.0 routes signals on Metal2 to TopMetal2. On TopMetal1 and TopMetal2 the
signals run between the straps of the supply grid, which covers the whole area on both layers. The
sign-off's locked limits still allow signals only up to Metal5, so its routing check fails on them
(see `Known misses`_). Nothing of the chip may route over the block, on any layer. The LEF of
release-1.0 obstructs Metal1 to TopMetal2 from y = 0 to 2,329.08 um only, which leaves a strip
6.96 um high along the north edge open. That strip holds no shapes in release-1.0's GDS, but the
chip should put a routing blockage over the whole outline, so that no chip wire runs inside it next
to the block's ring.

The margin of about 25 um between the outline and the core holds the power ring and the wires from
the pins into the core, and no standard-cell rows. The ring starts 5.94 um inside the west edge and
6.96 um inside the south edge. Signal pins are 0.72 um stubs at the outline, so the chip reaches
them from outside on the pin's own layer. No halo is specified beyond the kit's spacing rules.

The GDS has no metal fill. The flow fills the rows with filler cells only (the kit's decap cells
break rule M1.b), and the sign-off DRC did not run the density rules. The chip's fill and density
check must therefore take in the block's area.

On TopMetal2 the kit's rule TM2.bR asks for 5 um between lines where either is wider than 5 um and
they run side by side for more than 50 um. None of the block's own TopMetal2 lines is wider than
5 um, and the TopMetal2 spacing check (``make topmetal2-spacing``) finds no violation in
release-1.0's GDS. A chip line wider than 5 um that runs beside the block's ring or stripes must
keep 5 um to them.

The LEF carries no antenna figures for the pins. The chip's router cannot see the gate behind an
input pin, so antennas on the chip's nets into the block must be checked with the block's GDS, or
covered by a diode next to each input pin. In release-1.0 five ``tower_data`` nets (bits 54, 57, 72,
165 and 284) are over the ratio inside the block already (see `Known misses`_), and any chip wire
joined to them adds to it.

Power
=====

The block has one supply ``VDD`` and one ground ``VSS``, nominally 1.20 V. The SRAMs' array
supply is joined to ``VDD`` inside the block. The grid has Metal1 rails, vertical TopMetal1 and
horizontal TopMetal2 straps of 2.2 um at a pitch of 75.6 um, and a ring of 5 um lines on both
layers. Metal5 stripes over the SRAMs join their Metal4 supply pins, and each tile's horizontal
Metal5 straps are joined from TopMetal1. There are no decap cells.

.. include:: iso_engine_pins.rst
   :start-after: .. supply pins

The horizontal TopMetal2 stripes end 5.94 um inside the west edge and 9.66 um inside the east edge,
and the vertical TopMetal1 stripes end 6.96 um inside the south and north edges. The chip joins the
block's grid at these ends, on TopMetal2 from the west and east and on TopMetal1 from the south and
north, and every stripe should be joined.

The static drop limit is 3% per rail, counted from the block's supply pins, and it is shared as 2.0%
inside the tile and 1.0% in the top, because the drops of the two levels add (*Tower isolation
engine*, section Power). The drop of the chip's grid up to the block's pins comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Level
     - Share of 3%
     - ``VDD``
     - ``VSS``
     - Run
   * - ``iso_tile``
     - 2.0%
     - 0.048% (0.576 mV)
     - 0.051% (0.608 mV)
     - release-1.0, the tile's sign-off
   * - ``iso_engine``
     - 1.0%
     - 0.134% (1.61 mV)
     - 0.1465% (1.76 mV)
     - release-1.0, sign-off
   * - Both
     - 3.0%
     - 0.182%
     - 0.197%
     - 

Both figures are static. The sign-off takes each level's supply pin shapes as ideal sources (the
top's 32 ``VDD`` and 33 ``VSS`` shapes on TopMetal2, the tile's 5 ``VDD`` and 6 ``VSS`` straps on
Metal5). The drop along the chip's connection, and along a stripe from the point where the chip
joins it, is therefore not in these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Power on the workload (one event every 63 cycles), typical corner
     - mW
     - Run
   * - Whole block
     - 72.56
     - release-1.0, sign-off
   * - Six tiles, each at the 8.185 mW of its own run
     - 49.11
     - release-1.0, sign-off
   * - Twelve SRAMs
     - 6.12
     - release-1.0, sign-off
   * - The top's own cells, clock network included
     - 17.33
     - release-1.0, sign-off
   * - The top's clock network
     - 9.66
     - release-1.0, sign-off

The sign-off's total is an average of about 60 mA at 1.20 V over the whole workload run, idle
stretch included. Its activity comes from a simulation without cell delays, so glitch power is not
in it.

Our own check (``make idle-power``) simulates the final netlists of the top and the tiles through
the same workload and weighs the activity against the flow's extraction of each level. It takes the
sustained workload as full load and the bench's idle stretch as idle:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Power by window, typical corner
     - Full load, 253.7 to 29,070.5 ns (mW)
     - Idle, 29,184.8 to 44,178.8 ns (mW)
     - Run
   * - Standard cells with their clock network, the tiles' included
     - 98.392
     - 7.605
     - release-1.0, ``make idle-power``
   * - Twelve SRAMs
     - 19.545
     - 0.001
     - release-1.0, ``make idle-power``
   * - Whole block
     - 117.922
     - 7.606
     - release-1.0, ``make idle-power``

Idle power is 7.73% of full load for the standard cells with their clock network, against the limit
of 15%, and 7.75% at the slow corner. The chip's supply should be sized from the full load, about
98 mA at 1.20 V, and not from the sign-off's average.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Pin
     - Function
     - Shift
     - Notes
   * - ``clk``
     - 140 MHz (7.14 ns)
     - 20 MHz (50 ns)
     - main clock, 756 port registers
   * - ``sc_clk``
     - 40 MHz (25 ns)
     - 20 MHz (50 ns)
     - slow-control clock, asynchronous to ``clk``, 40 port registers

``clk`` and ``sc_clk`` are asynchronous. Every crossing between them is inside the block, through a
two-flop synchroniser or as held data qualified by one, and no pin path runs from one clock to the
other. The chip must keep the two clocks unrelated in its own constraints, in shift as well.

``clk`` enters on the south edge, runs up a trunk in the spine to a root at the centre of the die
and fans out through 13 root clock gates. The block is a leaf of the chip's clock tree at its
``clk`` pin. The Liberty views carry the block's insertion delay as clock-tree arcs on the clock
pins, so the chip must time the ports with propagated clocks. With an ideal clock at the pin every
arc comes out short by the insertion delay (*Tower isolation engine: hand-off set*, section What the
views leave out).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Clock arrival (ns)
     - Slow
     - Typical
     - Fast
     - Run
   * - ``clk``, clock-tree path in the Liberty views, rising edge from an ideal edge at the pin, min
       to max
     - 2.32 to 3.64
     - 1.48 to 2.32
     - 1.02 to 1.62
     - release-1.0, ``make top-views``
   * - ``clk``, mean arrival at the port registers, with an ``sg13g2_buf_2`` driving the pin
     - 3.460
     - 2.206
     - 1.519
     - release-1.0, sign-off
   * - ``clk``, port registers furthest from that mean (limit 0.5)
     - 0.533
     - 0.341
     - 0.243
     - release-1.0, sign-off
   * - ``clk``, insertion to any clock pin, the tiles' flops included, with the same driver (limit
       5.1)
     - 2.34 to 3.96
     - 
     - 
     - release-1.0, ``make flat-timing``
   * - ``sc_clk``, clock-tree path in the Liberty views, rising edge, min to max
     - 0.26 to 0.27
     - 0.17 to 0.18
     - 0.12 to 0.13
     - release-1.0, ``make top-views``
   * - ``sc_clk``, mean arrival at the port registers, with the same driver
     - 0.440
     - 0.282
     - 0.187
     - release-1.0, sign-off
   * - ``sc_clk``, port registers furthest from that mean (limit 0.75)
     - 0.005
     - 0.005
     - 0.005
     - release-1.0, sign-off

The views count from an ideal edge at the pin and are written from the flow's extraction at each
corner. The sign-off counts from the input of the driver, which sees the pin's 0.022 pF, and uses
its own extraction, at the maximum RC corner for the slow corner. The two sets of figures have not
been reconciled with each other. The spread of the ``clk`` port registers at the slow corner is over
its limit (see `Known misses`_). Flat timing keeps the insertion delay within its limit of 5.1 ns.

Inside the block every path is timed with a clock uncertainty of 0.21 ns for setup and 0.05 ns for
hold, on both clocks, and with 5% on-chip-variation derates on cells and wires. The jitter of the
clocks delivered to the pins must fit in those margins. The chip times the paths between its own
flops and the block's ports with its own uncertainty, on top of the block's port-register spread in
the table above.

The twelve SRAM macros are clocked early on purpose. Each hangs on its bank's gated clock without
the tree builder's delay chain, so it sees the clock about 0.7 ns before the row registers that
write it (*Top from placement towards GDS*, section Early SRAM clocks). This helps the macro read
path and the macros' input hold (*Tower isolation engine*, section Clocking). The macros are the
earliest sinks (2.34 ns at the slow corner in flat timing) and set the least clock-tree path of the
views. The chip has nothing to do about them.

Resets
======

Both resets are active low, asserted asynchronously and released through a two-flop synchroniser in
their own domain. After a pin rises, the internal reset is released at the second rising edge of its
clock, and the third rising edge is the first at which the domain works. For ``clk`` that is the
first edge that can capture a tower beat, and earlier beats are ignored and not counted. For
``sc_clk`` it is the first edge that can sample ``reg_req``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles with ``clk`` running (57.1 ns at 140 MHz)
     - Every event in flight is lost and no candidate of it leaves. ``cand_valid`` and every
       ``cand_`` output are 0 during the reset. Registers return to their reset values, counters
       and fail bits to 0 and the slot pointer to slot 0, and BIST mode is left. The ``sc_clk``
       side is not affected.
   * - ``sc_rst_n`` alone
     - 4 ``sc_clk`` cycles with ``sc_clk`` running (100 ns at 40 MHz)
     - The ``sc_clk`` side is cleared (``reg_ack``, ``reg_rdata`` and the request level go to 0).
       Event processing and the registers are not affected, apart from a register write in flight.
   * - both
     - each its own minimum, with its own clock running
     - Each domain behaves as above, in either order of assertion and release. A register transfer in
       flight is lost, and a ``reg_req`` held high through both resets is served once both domains
       are out of reset.

The minimum lengths come from edges that must happen in reset. ``rst_n`` needs two ``clk`` edges to
change the SRAMs' ``A_BIST_EN`` safely, and its 57.1 ns also span two ``sc_clk`` edges, so the
register port's acknowledge level is seen low before ``reg_ack`` may rise again. ``sc_rst_n`` needs
three ``clk`` edges for the ``clk`` side to drop its acknowledge. The outcome of a register transfer
that meets a reset is given in *Tower isolation engine: interface*, section Requests that meet.

At the boundary the reset pins have no timing relation to the clocks. The block's constraints bound
each pin's path to its synchroniser at 7.14 ns and check no removal. The chip must keep both pins
free of glitches.

In test mode (``test_mode`` high) the internal resets come straight from the pins to every flop,
past the synchronisers. Both pins must then stay high during shift, and a change of ``rst_n`` must
reach the flops before the next clock edge. The constraints bound that path at 7.14 ns from the pin.
On release-1.0 the sign-off meets that bound at the slow corner, with 2.258 ns to spare at the
tiles' ``rst_n`` pins and 2.423 ns for recovery at the top's flops. Flat timing of release-1.0
follows the path into the tiles and puts it at 5.80 ns into tile 2's control flops at the slow
corner, 1.004 ns within the bound once the flops' recovery time is counted. In test mode ``rst_n``
should therefore change at least 7.14 ns before the next edge, which the 50 ns shift period leaves
room for.

Port timing
===========

The budgets count from the mean clock arrival at the block's port registers, with the driver and
load given under `Outline and pins`_. The functional budgets apply in shift too, against the 50 ns
clocks.

.. list-table::
   :header-rows: 1
   :widths: 32 12 28 28

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``tower_valid``, ``tower_first``, ``tower_data``
     - ``clk``
     - 0 and 2.9
     - 
   * - ``cand_``
     - ``clk``
     - 
     - 0 and 3.2
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``sc_clk``
     - 0 and 12.5
     - 
   * - ``reg_ack``, ``reg_rdata``
     - ``sc_clk``
     - 
     - 0 and 12.5
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``sc_clk``
     - 0 and 2.0
     - 0 and 2.0
   * - ``scan_in[6:1]``, ``scan_out[6:1]``
     - ``clk``
     - 0 and 2.0
     - 0 and 2.0
   * - ``scan_en``, ``test_mode``
     - both
     - 0 and 2.0, held constant in each mode
     - 
   * - ``rst_n``, ``sc_rst_n``
     - 
     - asynchronous
     - 

A maximum input delay of 2.9 ns means that tower data reach the pins at most 2.9 ns after the clock
edge at the port registers, and a minimum of 0 that they do not change before it. An output delay of
3.2 ns means that the receiver needs ``cand_`` 3.2 ns before the next edge. The ``reg_`` budgets give
each side half an ``sc_clk`` cycle.

The worst slack at each group of ports in the sign-off run is:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Ports (release-1.0, sign-off)
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``tower_`` inputs
     - -0.041 (``tower_valid`` into the clock gates of the framer and of banks 0 and 2, 3
       endpoints miss)
     - +0.035 (``tower_data[131]``)
   * - ``cand_`` outputs
     - +1.744
     - +0.302
   * - ``reg_`` inputs
     - +9.616
     - +0.141
   * - ``reg_`` outputs
     - +11.099
     - +0.146
   * - ``scan_in``, function
     - +2.113
     - +0.071 (``scan_in[4]``, the same in shift)
   * - ``scan_out``, function
     - +1.681
     - +0.257
   * - ``rst_n``, function
     - +6.661 (recovery)
     - 
   * - ``sc_rst_n``, function
     - +6.662 (recovery)
     - 
   * - ``rst_n``, shift
     - +2.258 (into the tiles' ``rst_n``), +2.423 (recovery)
     - 
   * - ``sc_rst_n``, shift
     - +5.429 (recovery)
     - 

These are the block's own figures at the sign-off's RC corners. The Liberty views of release-1.0 are
written from each corner's own extraction, but their arcs at the inputs with long wires already hold
the delay of the ``sg13g2_buf_2`` that the constraints drive each input with, and a chip timer adds
its own driver's delay again. Against the layout their setup arcs are pessimistic and their hold
arcs optimistic by the same amount, up to 467 ps at the slow corner and 157 ps at the fast corner.
This concerns the tower inputs, the ``clk`` scan inputs, ``reg_addr[0]`` and ``reg_wdata[8]``
(*Tower isolation engine: hand-off set*, section Results on release-1.0). A chip timing run with the
views can therefore pass a hold check that the block would miss. Until those inputs are buffered at
the pins, the chip must meet their hold from the budgets and slacks above and not from the slow and
fast views.

From commit 071203e the views are written from constraints without the driving cell, so their input
arcs start at the pin. Written so from release-1.0's layouts, the fast views of both levels agree
with the layout, and the slow views miss by at most 215 ps at the top (``tower_data[175]``) and
78 ps at the tile, now optimistic in setup and pessimistic in hold, because a scalar arc cannot
follow the slow edge at a pin with a long wire (*Tower isolation engine: hand-off set*, section
Views without the driving cell). With views from such a set, the chip keeps 215 ps of setup margin
on the top's inputs at the slow corner.

Register port and memory test
=============================

The register port is a four-phase handshake on ``sc_clk`` (*Tower isolation engine: interface*,
section Register port). The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata``, raises
``reg_req`` and holds all four until ``reg_ack`` rises. The block performs the access in the ``clk``
domain and raises ``reg_ack`` with ``reg_rdata`` valid. The requester then drops ``reg_req``, the
block drops ``reg_ack``, and the next transfer may start once ``reg_ack`` has been seen low. The
number of ``sc_clk`` cycles to the acknowledge depends on the phase between the clocks, so the
requester must wait for ``reg_ack`` and never count cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Transfer, at 140 and 40 MHz
     - Time from the rise of ``reg_req`` to the rise of ``reg_ack``
     - Source
   * - Ordinary read or write
     - 100 to 175 ns, and ``reg_ack`` falls at the third to fifth ``sc_clk`` edge after the edge
       that samples ``reg_req`` low
     - interface
   * - Write of 1 to BIST_MODE
     - at most 1,296 ns (160 ``clk`` cycles in the ``clk`` domain, 4 ``clk`` and 5 ``sc_clk``
       cycles for the synchronisers), 275 ns the longest seen in the bench
     - specification, and the bench of release-1.0's sign-off run
   * - Write of 0 to BIST_MODE
     - waits for a running command to finish, then 4 ``clk`` cycles and the synchronisers
     - specification
   * - March C- command
     - acknowledged like an ordinary write, then busy for 640 accesses, one a cycle, and five idle
       cycles, 645 ``clk`` cycles (4.6 us)
     - counted from the RTL, not measured

The limit of 1,296 ns holds at six lanes, the delivered build. A requester's time-out should be no
shorter. Entering BIST mode drops an open incomplete event and refuses new beats (both counted), and
lets complete events drain with their candidates. The memory test is run as follows:

1. Hold ``test_mode`` low. With it high the SRAMs' enables are held low and the test cannot reach
   the macros.
2. Write 1 to BIST_MODE (0x6) and wait for ``reg_ack``. STATUS (0x2) bit 0 then reads 1.
3. Write the background pattern P to BIST_PATTERN (0x8). Each word is written with P repeated four
   times.
4. Write 1 to BIST_COMMAND (0x7) to start March C- on all twelve SRAMs at once.
5. Read STATUS until ``bist_done`` (bit 2) is 1 and ``bist_busy`` (bit 1) is 0.
6. Read BIST_FAIL (0xA). Bit 2k is bank k's ``lo`` macro and bit 2k+1 its ``hi`` macro. The bits
   are sticky, and any write to BIST_FAIL clears them.
7. Repeat from step 3 for each further pattern. Write word (command 2) and read-compare (command 3)
   act on the word in BIST_ADDRESS (0x9).
8. Write 0 to BIST_MODE and wait for ``reg_ack``. Beats are accepted again from the next ``clk``
   edge.

``rst_n`` during a command stops it, leaves BIST mode and returns BIST_FAIL and STATUS to their
reset values. The BIST sequencer's paths to the SRAMs still miss setup at the slow corner (see
`Known misses`_).

Scan
====

Both levels have full scan. Shift runs both clocks at 50 ns (20 MHz) from the tester, with
``scan_en`` and ``test_mode`` high. ``test_mode`` is a static strap, high for the whole of scan test
and low in function, where the block's functional constraints hold both ``test_mode`` and
``scan_en`` at 0.
With ``test_mode`` high the internal resets come straight from the reset pins and the SRAM enables
are held low, so no scanned state reaches the macros. ``scan_en`` selects the scan input of every
flop and opens every clock gate.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Chain
     - Clock
     - Flops
     - Contents (release-1.0 netlists)
   * - 0
     - ``sc_clk``
     - 45
     - every ``sc_clk`` flop
   * - 1
     - ``clk``
     - 1,983
     - top flops, then tile 0's two chains of 719 flops each
   * - 2
     - ``clk``
     - 2,034
     - top flops, then tile 1's two chains
   * - 3
     - ``clk``
     - 2,018
     - top flops, then tile 2's two chains
   * - 4
     - ``clk``
     - 2,016
     - top flops, then tile 3's two chains
   * - 5
     - ``clk``
     - 1,827
     - top flops, then tile 4's two chains
   * - 6
     - ``clk``
     - 1,947
     - top flops, then tile 5's two chains

The seven chains hold 11,870 flops. A full load takes 2,034 shift cycles, 101.7 us at 20 MHz. No
chain mixes clocks or ends on a synchroniser's first stage. The scan flush (``make scan-flush-top``)
passes 0s and 1s through every chain of release-1.0's netlists. Only shift is constrained. A capture
mode (``test_mode`` high, ``scan_en`` low) has no constraints of its own and no simulation, so the
capture clocking is set with the chip's test patterns.

Hand-off set
============

The hand-off set holds, for both levels, the GDS (the top's with the tiles and SRAMs merged in), the
LEF, the Liberty views at the slow, typical and fast corners, the final netlists with and without
supply pins, the SPEF at the maximum and minimum RC corners and the SDC of the ``func`` and
``shift`` modes. A manifest gives each file's size, SHA-256, run and source commit. ``make handoff``
builds the set, and ``make handoff-check`` holds its LEF and Liberty views to the layout. Their
contents, the RC corners of the SPEF, what each view leaves out and the checks' results are
described in *Tower isolation engine: hand-off set*. The set of release-1.0 was built from commit
258183f, from the same database as every figure of release-1.0 here, and its manifest gives that run
and commit for every file of both levels. Its pin checks pass at both levels, and its timing check
fails on the inputs with long wires (see `Port timing`_, and *Tower isolation engine: hand-off set*,
section Results on release-1.0).

Known misses
============

These are the misses of release-1.0. Its sign-off fails the routing, antenna and DRC checks and
leaves the slack, clock and electrical checks open, besides the record of a signed-off run. The open
checks carry their reasons in the project's pending list. The timing ECO that should repair the
timing and electrical misses has not yet finished on a routed top, so the block is finished without
it.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - Miss
     - Run
   * - Setup, slow corner
     - -2.143 ns, 122 endpoints, TNS -51.24 ns. Of them, 84 are merge paths (worst -2.143 ns), 33
       run from the BIST sequencer to the SRAMs' BIST pins and the banks' fail flags (worst
       -1.390 ns), 3 run from ``tower_valid`` into the clock gates of the framer and of banks 0 and
       2 (worst -0.041 ns), and 2 run from tile 1's outputs into the merge (worst -0.609 ns).
       Typical +1.452 ns, fast +2.287 ns.
     - release-1.0, sign-off
   * - Clock spread
     - ``clk`` port registers up to 0.533 ns from the mean arrival at the slow corner, against
       0.5 ns, 10 of 756. The worst is a register of the merge's final list, which sees the clock
       early.
     - release-1.0, sign-off
   * - Slew and capacitance
     - 249 slew misses at the slow corner (worst 4.883 ns against 2.507 ns) and 118 capacitance
       misses (worst 713.2 fF against 300 fF, at a row register of the framer), 46 and 63 at the
       typical corner. At the fast corner 3 slew misses on SRAM data pins (worst 0.506 ns against
       0.38 ns) and 30 capacitance misses (worst 564.2 fF). The shift mode has the same.
     - release-1.0, sign-off
   * - Antenna
     - 235 nets (263 gate pins) over the ratio of 200, worst 1,886.51 on ``tower_data[54]`` on
       Metal3. The tiles' inputs are not checked, since the tile's LEF has no antenna figures.
     - release-1.0, sign-off
   * - DRC
     - One TopMetal1 spacing violation (TM1.b, 1.64 um) at (892.94, 368.34) um, which the
       sign-off's router check finds too
     - release-1.0, sign-off
   * - Routing layers
     - 799 nets route on TopMetal1 or TopMetal2, where the sign-off's locked limits allow signals up
       to Metal5
     - release-1.0, sign-off
   * - Strict antenna
     - Our own deck finds 614 gates over the metal ratio of 200 in the top's GDS (worst 1,891.3) and
       2 in the tile's GDS (worst 201.1)
     - release-1.0, ``make strict-antenna``
   * - Flat timing
     - Setup -2.143 ns at 119 endpoints (function, slow corner). Shift setup passes, with 1.004 ns
       to spare from ``rst_n`` into the tiles' control flops. The release's run read hold -0.008 ns
       at the fast corner from ``tower_data[131]`` into the framer, because it counted the input
       budgets from a tile flop. Counted as in sign-off (commit db6deda), the same files give
       +0.035 ns.
     - release-1.0, ``make flat-timing``

In the sign-off, hold passes at every corner (+0.035 ns at the fast corner) and the shift mode meets
its timing. The flow's own final report of release-1.0 gave setup -1.55 ns (TNS -17.2 ns) and hold
+0.034 ns on its own extraction, and the table keeps to the sign-off's figures.

The ``tower_valid`` setup miss lies at the chip's boundary. Until it is repaired, the chip must
deliver ``tower_valid`` at most 2.859 ns after the clock at the port registers at the slow corner, in
place of 2.9 ns. Hold at ``tower_data`` has 0.035 ns to spare at the fast corner, so the chip's hold
budget of 0 ns stands. The memory test at 140 MHz is not covered at the slow corner.

Not measured
============

* Dynamic drop, supply current peaks and power at the fast corner.
* Metal density inside the outline (the GDS has no metal fill).
* Antennas on chip nets into the block's inputs.
* Capture in scan test.
* The agreement of the Liberty views' clock-tree path with the sign-off's clock arrivals.
* Port timing of the typical Liberty view against the layout.
