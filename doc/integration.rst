==========================================
Tower isolation engine: integration notes
==========================================

``iso_engine`` is delivered as a hard macro for IHP SG13G2. It is square, about 2.11 mm on a side
(the outline is fixed at RTL freeze), and contains six copies of the hardened tile ``iso_tile`` and
twelve ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros. The chip sees only the top's pins.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - top and tile layout, with the tiles and SRAM macros merged in
   * - LEF
     - abstracts of the top and of the tile, with pins, obstructions and supply pins
   * - Liberty
     - timing models of the top and of the tile at the slow (1.08 V, 125 C) and fast corners, each
       written in a session with only its own corner loaded
   * - Netlist
     - the final Verilog netlists of both levels
   * - SPEF
     - parasitics of both levels at the maximum and minimum RC corners
   * - SDC
     - the ``func`` and ``shift`` constraints of both levels

The power figures of the sustained workload (full load) and of the idle stretch come with the
views, from the sign-off run recorded under ``runs/``.

Pins
====

``tower_valid``, ``tower_first`` and ``tower_data`` are on the west edge, and every ``cand_``
output is on the east edge. ``clk``, ``rst_n``, ``sc_clk``, ``sc_rst_n``, the ``reg_`` port,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are on the south edge. Pin layers and
positions are in the LEF. The block uses every routing layer up to TopMetal2, and chip signals
must not cross it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - To provide
   * - ``clk``
     - 140 MHz (7.14 ns) in function and 20 MHz (50 ns) in shift
   * - ``sc_clk``
     - 40 MHz (25 ns) in function and 20 MHz in shift, asynchronous to ``clk``. Every crossing
       between the two is inside the block.
   * - ``rst_n``, ``sc_rst_n``
     - active low, asserted and released at any time, with each clock running for at least its
       reset's minimum length (specification, section Resets). Both are synchronised inside and
       must be free of glitches.
   * - ``test_mode``
     - high for the whole of scan test and low in function. With it high the internal resets come
       straight from the reset pins.
   * - ``scan_en``
     - high during shift

Scan has seven chains. Chain 0 is on ``sc_clk``, and chains 1 to 6 are on ``clk``. Their lengths are
given in the run records.

Power
=====

The block has one supply ``VDD`` and one ground ``VSS``. The SRAMs' array supply is joined to
``VDD`` inside the block. The block's grid uses Metal5, TopMetal1 and TopMetal2, and the chip
connects to its supply pins on TopMetal2 as the LEF shows. The block's static drop of 3% per rail
is counted from its supply pins, so the drop of the chip grid up to those pins comes on top of it.
Chip straps on TopMetal2 beside the block's TopMetal2 lines must keep the kit's 5 um spacing
(TM2.bR) where either is wider than 5 um and they run side by side for more than 50 um.

Boundary timing
===============

The block is timed with every input driven by an ``sg13g2_buf_2`` and every output loaded with
10 fF. The budgets below count from the mean clock arrival at the block's port registers, and the
Liberty views carry each pin's arcs against its clock pin, the block's insertion delay of at most
5.1 ns included. The chip must time each port with those views at both corners, with the block's
``clk`` pin as a leaf of the chip's tree.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Ports
     - Clock
     - Delay outside the block
     - Meaning
   * - ``tower_``
     - ``clk``
     - input, 2.9 ns max, 0 min
     - data reach the pins at most 2.9 ns after the edge, and not before it
   * - ``cand_``
     - ``clk``
     - output, 3.2 ns max, 0 min
     - the receiver needs the data 3.2 ns before the next edge
   * - ``reg_``
     - ``sc_clk``
     - input and output, 12.5 ns max, 0 min
     - half a cycle on each side
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - both
     - shift mode at 50 ns
     - 
   * - ``rst_n``, ``sc_rst_n``
     - 
     - asynchronous
     - no timing at the boundary

No pin path runs between ``clk`` and ``sc_clk``, and the chip must keep the two clocks
asynchronous.
