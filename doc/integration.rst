=========================================
Tower isolation engine: integration notes
=========================================

``iso_engine`` is delivered as a hard macro for IHP SG13G2. It is a square of 2,336.04 um, holds six
copies of the hardened tile ``iso_tile`` and twelve ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros, and
runs from one supply pair. The chip sees only the top's pins. Events come in on the west edge,
candidates leave on the east edge, and the clocks, resets, register port and scan pins sit on the
south edge under the spine.

The block is not signed off. The layout described here is run top-route-9. It is routed with no DRC,
LVS or antenna violations but was finished without the timing ECO, so it still misses timing (see
`Known misses`_). A later run will replace it. Every table of figures names the run it comes from,
and the pin tables are generated from the layout, so both can be brought up to date one table at a
time.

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
     - top-route-9
   * - Core
     - 2,281.44 x 2,283.12 um, its lower left corner at (25.44, 26.46) um
     - top-route-9
   * - Signal pins
     - 375, on Metal3 at the west and east edges and on Metal2 at the south edge, none on the north
       edge
     - top-route-9
   * - Pin grid
     - Metal2 pins on a 0.48 um grid in x and Metal3 pins on a 0.42 um grid in y, counted from the
       block's origin, at least 0.96 um (south) and 0.84 um (west and east) apart
     - top-route-9

The tables below are generated from the routed layout by ``scripts/pin_table.py``, which also writes
the position of every single pin to ``doc/iso_engine_pins.csv``. The signal pins agree with the
block's LEF of top-route-9. Positions are for the block placed as drawn (orientation N). With its
origin on the chip's track grid, at a multiple of 0.48 um in x and 0.42 um in y, every pin lands on
a chip track.

.. include:: iso_engine_pins.rst
   :end-before: .. supply pins

The tower bus is shared out over three spans of the west edge, beside the SRAM rows and bank
channels of the three west units, and no pin sits beside a tile. ``tower_valid`` and
``tower_first`` are in the middle span, nearest the centre of the spine. The south pins lie under the
spine between x 895 and 1,437 um.

Several inputs carry a long wire inside the block. Each ``tower_`` pin is wired across the west
column, about 0.9 mm, to its input buffer at the edge of the spine. The chip's drivers see these
capacitances:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Input pins
     - Capacitance (pF)
     - Run
   * - ``tower_data``
     - 0.054 to 0.311
     - top-route-9, slow view
   * - ``tower_valid``, ``tower_first``
     - 0.250, 0.205
     - top-route-9, slow view
   * - ``clk``
     - 0.192
     - top-route-9, slow view
   * - ``scan_in``
     - up to 0.228
     - top-route-9, slow view
   * - ``sc_clk``
     - 0.029
     - top-route-9, slow view
   * - ``rst_n``, ``sc_rst_n``, ``reg_``, ``scan_en``, ``test_mode``
     - at most 0.021
     - top-route-9, slow view

The block was signed off with an ``sg13g2_buf_2`` driving every input, the clock pins included, and
10 fF on every output. A weaker driver, or more load on an output, is not covered by the port
budgets below. Place the chip's drivers and receivers next to the pins.

Keep-outs
=========

The layout of top-route-9 routes its signals on Metal2 to Metal5. From top-route-13 on, the block
also routes signals on TopMetal1 and TopMetal2, between the straps of its supply grid, which covers
the whole area on both layers. Nothing of the chip may route over the block, on any layer. The LEF
obstructs Metal1 to TopMetal2 from y = 0 to 2,329.08 um only, which leaves a strip 6.96 um high
along the north edge open. That strip holds no shapes in top-route-9's GDS, but the chip should put
a routing blockage over the whole outline, so that no chip wire runs inside it next to the block's
ring.

The margin of about 25 um between the outline and the core holds the power ring and the wires from
the pins into the core, and no standard-cell rows. The ring starts 5.94 um inside the west edge and
6.96 um inside the south edge. Signal pins are 0.72 um stubs at the outline, so the chip reaches
them from outside on the pin's own layer. No halo is specified beyond the kit's spacing rules.

The GDS has no metal fill. The flow fills the rows with filler cells only (the kit's decap cells
break rule M1.b), and the sign-off DRC did not run the density rules. The chip's fill and density
check must therefore take in the block's area.

On TopMetal2 the kit's rule TM2.bR asks for 5 um between lines where either is wider than 5 um and
they run side by side for more than 50 um. The block's own TopMetal2 lines are at most 5.0 um wide,
and the TopMetal2 spacing check (``make topmetal2-spacing``) finds no violation in top-route-9's
GDS. A chip line wider than 5 um that runs beside the block's ring or stripes must keep 5 um to
them.

The LEF carries no antenna figures for the pins. The chip's router cannot see the gate behind an
input pin, so antennas on the chip's nets into the block must be checked with the block's GDS, or
covered by a diode next to each input pin.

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
     - 0.055% (0.665 mV)
     - 0.049% (0.582 mV)
     - tile-route-4, sign-off at the RTL freeze
   * - ``iso_engine``
     - 1.0%
     - 0.244% (2.93 mV)
     - 0.189% (2.26 mV)
     - top-route-9, sign-off
   * - Both
     - 3.0%
     - 0.299%
     - 0.237%
     - 

Both figures are static. The sign-off takes each level's supply pin shapes as ideal sources (the
top's 32 ``VDD`` and 33 ``VSS`` shapes on TopMetal2, the tile's Metal5 straps). The drop along the
chip's connection, and along a stripe from the point where the chip joins it, is therefore not in
these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Power on the workload (one event every 63 cycles), typical corner
     - mW
     - Run
   * - Whole block
     - 74.85
     - top-route-9, sign-off
   * - Six tiles, each at the 8.231 mW of its own run
     - 49.39
     - top-route-9, sign-off
   * - Twelve SRAMs
     - 6.12
     - top-route-9, sign-off
   * - The top's own cells, clock network included
     - 19.34
     - top-route-9, sign-off
   * - The top's clock network
     - 11.54
     - top-route-9, sign-off

The block's total is about 62 mA at 1.20 V. The sign-off's activity comes from a simulation without
cell delays, so glitch power is not in it. Idle power is measured only as a share, by our own check
(``make idle-power``), which gives 8.27% of full load against the limit of 15% for the standard
cells at the typical corner on top-route-9. That check's full-load figure (103.169 mW of standard
cells) does not agree with the sign-off's and the two have not been reconciled, so the supply should
be sized from the sign-off figure above.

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
     - main clock, 755 port registers
   * - ``sc_clk``
     - 40 MHz (25 ns)
     - 20 MHz (50 ns)
     - slow-control clock, asynchronous to ``clk``, 39 port registers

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
   * - ``clk``, clock-tree path in the Liberty views, from an ideal edge at the pin, min to max
     - 2.47 to 3.33
     - 1.64 to 2.36
     - 1.17 to 1.79
     - top-route-9, ``make top-views``
   * - ``clk``, mean arrival at the port registers, with an ``sg13g2_buf_2`` driving the pin
     - 4.205
     - 2.646
     - 1.770
     - top-route-9, sign-off
   * - ``clk``, port registers furthest from that mean (limit 0.5)
     - 0.319
     - 0.248
     - 0.220
     - top-route-9, sign-off
   * - ``clk``, insertion to any flop through the tiles, with the same driver (limit 5.1)
     - 3.01 to 5.92
     - 
     - 
     - top-route-9, ``make flat-timing``
   * - ``sc_clk``, clock-tree path in the Liberty views
     - 0.33
     - 0.21
     - 0.15
     - top-route-9, ``make top-views``
   * - ``sc_clk``, mean arrival at the port registers, with the same driver
     - 0.500
     - 0.317
     - 0.211
     - top-route-9, sign-off
   * - ``sc_clk``, port registers furthest from that mean (limit 0.75)
     - 0.003
     - 0.002
     - 0.001
     - top-route-9, sign-off

The views count from an ideal edge at the pin and are written from the nominal extraction. The
sign-off counts from the input of the driver, which sees the pin's 0.19 pF, and uses the maximum RC
extraction at the slow corner. The two sets of figures have not been reconciled with each other.
The insertion delay over 5.1 ns is a known miss (see `Known misses`_).

Inside the block every path was closed with a clock uncertainty of 0.21 ns for setup and 0.05 ns for
hold, on both clocks, and with 5% on-chip-variation derates on cells and wires. The jitter of the
clocks delivered to the pins must fit in those margins. The chip times the paths between its own
flops and the block's ports with its own uncertainty, on top of the block's port-register spread in
the table above.

The twelve SRAM macros are clocked early on purpose. Each hangs on its bank's gated clock without
the tree builder's delay chain, so it sees the clock about 0.7 ns before the row registers that
write it (*Top from placement towards GDS*, section Early SRAM clocks). This helps the macro read
path and the macros' input hold (*Tower isolation engine*, section Clocking). The macros are the
earliest sinks (3.01 ns at the slow corner) and set the least clock-tree path of the views. The chip
has nothing to do about them.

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
On top-route-9, whose constraints still counted the pin's delay from the clock at the port
registers, it missed (see `Known misses`_), and flat timing put it at up to 9.0 ns into the tiles'
control flops. In test mode ``rst_n`` should therefore change at least 9.0 ns before the next
edge, which the 50 ns shift period leaves room for.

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

   * - Ports (top-route-9, sign-off)
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``tower_`` inputs
     - -0.818 (``tower_valid`` into bank 0's command gate, 102 endpoints miss)
     - -0.014 (``tower_data[101]``, 3 endpoints miss)
   * - ``cand_`` outputs
     - +1.352
     - +0.147
   * - ``reg_`` inputs
     - +9.749
     - +0.136
   * - ``reg_`` outputs
     - +11.606
     - +0.144
   * - ``scan_in``, function
     - +1.682
     - -0.084 (``scan_in[3]``, also in shift)
   * - ``scan_out``, function
     - +1.891
     - +0.176
   * - ``rst_n``, function
     - +2.259 (recovery)
     - 
   * - ``sc_rst_n``, function
     - +6.105 (recovery)
     - 
   * - ``rst_n``, shift
     - -0.261 (into the tiles' ``rst_n``), -0.120 (recovery)
     - 

These are the block's own figures at the sign-off's RC corners. The Liberty views are written from
the nominal extraction, and their hold arcs at the tower inputs and the ``clk`` scan inputs are
optimistic by up to 483 ps at the slow corner and 270 ps at the fast corner (*Tower isolation
engine: hand-off set*, section Results on top-route-9). A chip timing run with the views therefore
need not show the hold misses above. Until the views are written from the corners' own extraction,
the chip must meet the hold of those inputs from this table and not from the views.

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
     - about 175 ns, about 375 ns for the whole handshake
     - interface
   * - Write of 1 to BIST_MODE
     - at most 1,296 ns (160 ``clk`` cycles in the ``clk`` domain, 4 ``clk`` and 5 ``sc_clk``
       cycles for the synchronisers), 275 ns the longest seen in the bench
     - specification, and the bench of top-route-9's sign-off run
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
     - Contents (top-route-9 netlists)
   * - 0
     - ``sc_clk``
     - 45
     - every ``sc_clk`` flop
   * - 1
     - ``clk``
     - 1,934
     - top flops, then tile 0's two chains of 719 flops each
   * - 2
     - ``clk``
     - 2,027
     - top flops, then tile 1's two chains
   * - 3
     - ``clk``
     - 2,109
     - top flops, then tile 2's two chains
   * - 4
     - ``clk``
     - 2,094
     - top flops, then tile 3's two chains
   * - 5
     - ``clk``
     - 1,810
     - top flops, then tile 4's two chains
   * - 6
     - ``clk``
     - 1,851
     - top flops, then tile 5's two chains

The seven chains hold 11,870 flops. A full load takes 2,109 shift cycles, 105.5 us at 20 MHz. No
chain mixes clocks or ends on a synchroniser's first stage. The scan flush (``make scan-flush-top``)
passes 0s and 1s through every chain of top-route-9's netlists. Only shift is constrained. A capture
mode (``test_mode`` high, ``scan_en`` low) has no constraints of its own and no simulation, so the
capture clocking is set with the chip's test patterns.

Hand-off set
============

The hand-off set holds, for both levels, the GDS (the top's with the tiles and SRAMs merged in), the
LEF, the Liberty views at the slow, typical and fast corners, the final netlists with and without
supply pins, the SPEF at the maximum and minimum RC corners and the SDC of the ``func`` and
``shift`` modes. A manifest gives each file's size, SHA-256, run and source commit.
``make handoff`` builds the set, and ``make handoff-check`` holds its LEF and Liberty views to the
layout. Their contents, the RC corners of the SPEF, what each view leaves out and the checks'
results are described in *Tower isolation engine: hand-off set*. The set of top-route-9 comes from
the same database as every figure here.

Known misses
============

These are the misses of top-route-9. The sign-off's open checks carry their reasons in the
project's pending list. The timing ECO that should repair the timing and electrical misses does not
yet route its repair, so the block is finished without it.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - Miss
     - Run
   * - Setup, slow corner
     - -1.657 ns, 359 endpoints, TNS -110.6 ns. Of them, 227 are merge paths whose wires the router
       detoured (worst -1.657 ns), 102 run from ``tower_valid`` into the bank command registers,
       the framer and the sequencer (worst -0.818 ns), and 30 run from the BIST sequencer to the
       SRAMs' BIST pins (worst -1.169 ns). Typical +0.931 ns, fast +1.904 ns.
     - top-route-9, sign-off
   * - Hold, fast corner
     - -0.084 ns, 14 endpoints, at ``scan_in[3]``, at three ``tower_data`` inputs and on ten scan
       paths inside the block
     - top-route-9, sign-off
   * - Shift
     - setup -0.261 ns from ``rst_n`` to the tiles' ``rst_n`` and recovery -0.120 ns to 56 flops,
       through the reset bypass, against the 7.14 ns bound
     - top-route-9, sign-off
   * - Flat timing
     - setup -1.66 ns (function) and -1.86 ns (shift, ``rst_n`` into the tiles' control flops),
       hold -0.016 ns (slow) and -0.069 ns (fast), one OR gate without parasitics that only the ECO
       removes
     - top-route-9, ``make flat-timing``
   * - Slew and capacitance
     - 266 slew misses at the slow corner (worst 6.42 ns against 2.507 ns) and 159 capacitance
       misses (worst 824.5 fF against 300 fF) on long detoured nets. One slew miss at the fast
       corner, on an SRAM data pin (0.458 ns against 0.38 ns).
     - top-route-9, sign-off
   * - Clock slew
     - 159.3 ps against 150 ps at the typical corner on 8 of 3,242 clock pins (bank 4's command
       register)
     - top-route-9, sign-off
   * - Clock insertion delay
     - up to 5.92 ns against 5.1 ns at flops inside the tiles, because each tile's clock gate drives
       the wire to the tile's clock pin unbuffered
     - top-route-9, ``make flat-timing``
   * - Idle power
     - 8.27% against 15% passes, but the run fails on the same OR gate without parasitics
     - top-route-9, ``make idle-power``

The ``tower_`` setup and hold misses and the ``scan_in[3]`` hold miss lie at the chip's boundary.
Until they are repaired, the chip must deliver ``tower_valid`` at most 2.08 ns after the clock at the
port registers at the slow corner, in place of 2.9 ns. At the fast corner it must hold
``tower_data`` for 0.014 ns and ``scan_in[3]`` for 0.084 ns past the edge, in place of 0. The
memory test at 140 MHz is not covered at the slow corner.

Not measured
============

* Dynamic drop, supply current peaks and power at the slow and fast corners.
* Metal density inside the outline (the GDS has no metal fill).
* Antennas on chip nets into the block's inputs.
* Capture in scan test.
* The agreement of the Liberty views' clock-tree path with the sign-off's clock arrivals.
* Port timing of the typical Liberty view against the layout.
