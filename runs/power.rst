Power of the top on top-route-9
===============================

The top's power has two sources: the sign-off's power step, and our own check
``make idle-power``, which simulates the final netlists of the top and the
six tiles through the workload test and weighs the activity in OpenSTA
against the layout's parasitics. On top-route-9 the two disagreed. The
sign-off gave 74.85 mW and our check gave 103.169 mW of standard cells at
full load, both at the typical corner. This record explains the difference,
lists what we changed in our check and gives the figures that the check now
produces.

Cause
-----

The two figures cover different time windows and count different parts.

* The sign-off averages over the whole workload run, from 0 to 47,398.9 ns.
  That run contains the 15 us idle stretch, the start-up and the drain at
  the end. Our check takes the load window, from 253.7 to 29,070.5 ns, which
  is the sustained workload.
* The sign-off's macro group (55.51 mW) is not the SRAMs alone. It holds the
  twelve SRAMs (6.12 mW) and the six tiles, each counted with the 8.231 mW of
  the tile's own sign-off run (49.39 mW). The top's own cells, its clock
  network included, come to 19.34 mW.
* Our figure was the standard cells of the top and the tiles, flat and with
  the clock network, without the SRAMs (19.50 mW at load).

To show that nothing else is behind the gap, the check now takes the whole
run as a third window when asked (``--whole-run``). Over that window it
comes within 0.21 mW of the sign-off, part by part:

.. list-table:: Whole workload run, typical corner (mW)
   :header-rows: 1

   * - Part
     - Sign-off
     - Our check, whole run
   * - Top's own cells and clock network
     - 19.34
     - 19.34
   * - Six tiles
     - 49.39 (6 x 8.231, the tile's own run)
     - 49.61 (each tile with its own activity)
   * - Twelve SRAMs
     - 6.12
     - 6.13
   * - Total
     - 74.85
     - 75.06

The remaining 0.21 mW lies in the tiles. We take each tile's activity from
the top's run, while the sign-off uses one figure from the tile's run for
all six.

What we changed in our check
----------------------------

While reconciling we found three faults in our own check. We fixed all three.

* It read the kit's reference Liberty files (revision 0.1.4). The flow and
  the sign-off use the platform's copy (revision 0.1.3), whose pin
  capacitances differ. The check now reads the platform's files.
* Its clocks were ideal. It now propagates them through the layout's tree.
* The read data of the SRAMs had no activity. OpenSTA gives no activity to an
  SRAM output, nor to anything behind it, while the output hangs on the
  kit's clock-to-output arc. That held even where the SAIF file annotated the
  pin. This cost 789 drivers (768 SRAM outputs and 21 buffers) and the read
  registers' data pins. The bench now traces the SRAM pins, and the check
  reads an SRAM power view in which that one arc (``A_CLK`` to ``A_DOUT``)
  is combinational. No timing is taken from that view.

A new count in the check fails when any driver's activity does not come from
the simulation. Only the ungated clock tree (247 drivers) may instead carry
the clock's own activity, and a driver tied to a constant is also accepted.
``make idle-power-fails`` now runs the kit's SRAM view as well, and the count
fails on it::

  FAIL drivers load typ_1p20V_25C: 140964 with activity from the simulation, 247 on the
  ungated clock tree, 0 constant, 789 otherwise
    not from the simulation: u_bank_0_2f_u_sram_hi_2f_u_macro/A_DOUT[63] (unknown)

It still rejects an idle figure taken from the load window's activity, at
both corners.

.. list-table:: Our check on top-route-9 before and after, typical corner
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Standard cells with clock network, load window
     - 103.169 mW
     - 101.498 mW
   * - Standard cells with clock network, idle window
     - 8.527 mW
     - 8.420 mW
   * - Idle share
     - 8.27%
     - 8.30%
   * - SRAMs, load window
     - 19.504 mW (left out)
     - 19.554 mW
   * - Drivers without simulated activity
     - not counted (789)
     - 0

Figures
-------

Run: top-route-9, ``make idle-power IDLE_POWER_ARGS=--whole-run`` at commit
8841c43. Activity comes from a zero-delay gate-level simulation (Verilator)
of the top's and the tiles' final netlists through ``+test=workload``, with
one SAIF file per window, so glitch power is not included. The wire
parasitics are the flow's extraction of each level (``6_final.spef``), read
at both corners. The windows are:

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Cycles of 7.14 ns
   * - Load (sustained workload)
     - 253.7
     - 29,070.5
     - 4,036
   * - Idle (the bench's idle stretch)
     - 29,184.8
     - 44,178.8
     - 2,100
   * - Whole run (for comparison with the sign-off)
     - 0
     - 47,398.9
     - 6,639

"Cells" are the standard cells outside the clock network. "Clock" is the
clock network, meaning the buffers, inverters and clock gates whose outputs
carry a clock. The tiles' cells and clock networks are included in both.

.. list-table:: Power by window and corner (mW)
   :header-rows: 1

   * - Window
     - Corner
     - Cells
     - Clock
     - SRAMs
     - Total
   * - Load
     - typ_1p20V_25C
     - 51.450
     - 50.049
     - 19.554
     - 121.033
   * - Idle
     - typ_1p20V_25C
     - 2.060
     - 6.360
     - 0.001
     - 8.420
   * - Load
     - slow_1p08V_125C
     - 42.044
     - 39.167
     - 19.784
     - 100.982
   * - Idle
     - slow_1p08V_125C
     - 1.730
     - 5.018
     - 0.004
     - 6.752
   * - Whole run
     - typ_1p20V_25C
     - 34.254
     - 34.693
     - 6.125
     - 75.062
   * - Whole run
     - slow_1p08V_125C
     - 28.022
     - 27.164
     - 6.553
     - 61.731

Following the specification, the idle share counts the standard cells
together with their clock network. It passes at both corners:

::

  PASS idle power typ_1p20V_25C: 8.420 mW is 8.30% of the full-load 101.498 mW
  (limit 15.0%, standard cells with the clock network); 6.96% with the SRAMs
  PASS idle power slow_1p08V_125C: 6.748 mW is 8.31% of the full-load 81.211 mW
  (limit 15.0%, standard cells with the clock network); 6.69% with the SRAMs

The run as a whole still fails, on the one driven net without parasitics
(``clock_gate_test_enable_or/X``). The ECO removes that unloaded OR, so the
failure will go once a new layout is built.

Note that the whole-run SRAM figure is not the SRAMs' mean power over the
run. The load window alone holds 563 nJ of SRAM energy (19.554 mW over
28.82 us). The whole-run figure gives 290 nJ for the entire run, and the
sign-off's 6.12 mW gives the same. The SRAM view makes its power depend on
``A_MEN``, ``A_REN`` and ``A_WEN`` (its ``when`` conditions). The timer
weighs each condition by the pins' mean duty over the window, and over the
whole run the idle stretch dilutes those duties. The supply should therefore
be sized from the load window, 121.0 mW at the typical corner, and not from
the whole-run average.

Open
----

* The slow corner reads the flow's one extraction. The sign-off scales
  capacitance by 1.12 for that corner, so our slow switching power is low by
  up to that factor on its wire share. This has not been checked.
* Every window's SRAM figure rests on the duty weighting described above.
  We have not checked it against a count of the accesses.
* The 0.21 mW gap in the tiles has not been traced further.
