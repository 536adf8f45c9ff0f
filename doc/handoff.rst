=====================================
Tower isolation engine: hand-off set
=====================================

Chip integration receives ``iso_engine`` as a hard macro, together with the views of the hardened
tile ``iso_tile`` that it contains. The set holds, for both levels, the layout, the abstract, the
timing views at three corners, the final netlists, the parasitics at the two RC corners of sign-off
and the constraints of the ``func`` and ``shift`` modes. Every file is listed in a manifest with its
size, SHA-256, the run that made it and the commit that its sources are at.

Contents
========

The set has one folder for each level, ``iso_engine/`` and ``iso_tile/``, with the files below
(shown for the top). ``manifest.tsv`` and ``SHA256SUMS`` sit beside the two folders.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``iso_engine.gds``
     - the final layout, with the six tiles and twelve SRAM macros merged in. The tile's own GDS is
       the one merged into the top.
   * - ``iso_engine.lef``
     - abstract with signal pins, supply pins on TopMetal1 and TopMetal2, and obstructions
   * - ``iso_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V and 125 C, at 1.20 V and 25 C, and at 1.32 V and -40 C, each written
       in a session with only its own corner loaded
   * - ``iso_engine.v``, ``iso_engine_pg.v``
     - final netlist without and with supply pins, written from the final database
   * - ``iso_engine_max.spef``, ``iso_engine_min.spef``
     - parasitics at the maximum and minimum RC corners
   * - ``iso_engine_func.sdc``, ``iso_engine_shift.sdc``, ``iso_engine.sdc``
     - constraints of each mode, and the file of clocks, ports and exceptions that both read

The manifest has one row for each file, with the columns ``file``, ``bytes``, ``sha256``, ``run`` and
``commit``. The commit is the newest one, up to the checked-out commit, whose sources equal those
that the layout was built from. For a layout this is found from the content hashes that the flow
stamps record for each stage. For a constraint file it is the newest commit that holds the same
content. The manifest is not written when the sources of a layout are in no commit.

Building the set
================

``make handoff`` builds both levels to GDS and their views if they are out of date, then writes the
set into ``build/handoff``. The run name goes into the manifest, so a release run names itself.

.. code-block:: sh

   make handoff HANDOFF_RUN=release-1.0

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Variable
     - Meaning
   * - ``HANDOFF``
     - folder of the set (default ``build/handoff``)
   * - ``HANDOFF_WORK``
     - folder of the DEF files and the check reports, which are not part of the set (default
       ``build/handoff_work``)
   * - ``HANDOFF_RUN``
     - run name of the top's files (default ``handoff-`` and the short commit hash)
   * - ``HANDOFF_TILE_RUN``
     - run name of the tile's files (default ``HANDOFF_RUN``)
   * - ``HANDOFF_LAYOUTS``
     - the targets that build the layouts and views. Set it empty to take the results as they
       stand, with nothing rebuilt.

Note that a setting given to make is normally hashed into every stage stamp, which would restart
both flows. The ``HANDOFF_`` settings are kept out of the stamps for that reason.

RC corners of the SPEF
======================

The flow's final report extracts the routed layout with OpenRCX and the kit's
``IHP_rcx_patterns.rules``, which are nominal only. Sign-off derives its corners from that same
extraction: capacitance times 1.12 for the maximum RC corner and times 0.88 for the minimum RC
corner, with resistance unscaled. We derive the two SPEF files the same way, by writing
``*C_UNIT 1.12 PF`` or ``*C_UNIT 0.88 PF`` into the header of the nominal file. Every capacitance
in the file, coupling included, counts in that unit. The slow view goes with the maximum RC file and
the fast view with the minimum RC file.

The top's SPEF holds the top's own nets only. Inside the tiles, each tile's SPEF is read once for
every instance (``u_tile_0`` to ``u_tile_5``) with ``read_spef -path``.

What the views leave out
========================

Abstract
   The pins carry no antenna values. A chip net that ends on a block pin can therefore break the
   antenna rule in the GDS while the router's check passes. The top protects the pins of the tiles
   and the SRAMs the same way, with a diode beside each macro input and each gate that a macro
   output drives, except at the pins and gates that the README lists over the ratio or without
   a diode.
   Obstructions cover each metal layer that the layout uses over its whole extent, from Metal1 to
   TopMetal2 at the top and from Metal1 to Metal5 at the tile, so no chip wiring may run over the
   top.

Timing views
   Each is written from the SPEF of its own RC corner, without derates or clock uncertainty. Input
   arcs are scalar setup and hold constraints, timed from the pin with an ideal edge, and do not
   change with the slew at the pin. They hold no driver delay, because the views are written from a
   copy of the final constraints without ``set_driving_cell``. Each output has one clock-to-output
   arc against load, which serves for the earliest arrival as well. The clock pins carry the
   insertion delay as clock tree arcs. OpenSTA takes them off the data arcs and adds them back only
   on a propagated clock, so with an ideal clock at the block's pin every arc comes out short by the
   insertion delay. At the top, ``test_mode`` has no arc, ``scan_en`` has hold arcs only, and the
   resets have setup arcs only, because the flow's constraints time these ports with exceptions.
   Paths between ``clk`` and ``sc_clk`` stay inside the block and are not in the views.

Netlists
   Fill cells are left out. Antenna diodes stay in, because the SPEF names them. In the netlist with
   supply pins the SRAMs' ``VDDARRAY!`` is joined to ``VDD``.

Constraints
   The mode files read ``iso_engine.sdc``, which gives the port budgets against the mean clock
   arrival through ``at_mean_arrival`` from the sign-off installation (``/opt/signoff/sdc.tcl``). A
   timer without that file cannot read them as they are.

Checks of the views
===================

Sign-off already compares several views with the layout, and we do not repeat those comparisons.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Agreement
     - Checked by
   * - GDS and final database have the same cells, wires and vias
     - sign-off ``drc`` and ``lvs``, items ``gds/cells`` and ``gds/wires``
   * - the tile and SRAM layouts merged into the top equal their own GDS
     - sign-off ``lvs``, item ``gds/macros``
   * - the top's ports have labels in the GDS, on the nets of the database
     - sign-off ``lvs``, items ``ports`` and ``top/iso_engine``
   * - the tile's LEF pins have labels in the tile's GDS
     - sign-off ``lvs`` at the top, item ``cell_pins``
   * - the tile's LEF is the one the top was built with, and its Liberty views and RTL have its pins
       and directions
     - sign-off ``macros``, items ``lef``, ``liberty`` and ``model``
   * - corners and their RC files
     - sign-off ``corners``
   * - each LEF's pins (names, directions, layers, shapes, sides) and obstructions against the DEF
       written from the final database and against the GDS, at both levels
     - ``make handoff-check``, pin check
   * - each slow and fast Liberty view against the timing of the final netlist with the SPEF of its
       corner, at both levels
     - ``make handoff-check``, timing check

The pin check requires the same pin shapes, exactly, in the LEF, the DEF and the GDS pin layers, a
GDS label on a shape of each pin, every signal pin on one edge of the die and on the side that the
integration notes give it (tower bus west, candidates east, all else south, and every tile pin
south), and obstructions and pins over the extent of each metal layer of the GDS.

The timing check times the boundary twice in OpenSTA, once with the final netlist and the SPEF of
the corner and once with the Liberty view in a wrapper, with the same clocks, an ``sg13g2_buf_2``
driving each input and 10 fF on each output, all taken from the flow's final constraints. Both
runs propagate the clocks. For every input we compare setup and hold slack from the pin at the
clock edge, and for every output the latest and earliest arrival, per clock and per edge. The
tolerance is 50 ps (0.7% of the 7.14 ns period). Ports that the constraints time only with
exceptions (the resets, ``scan_en`` and ``test_mode`` at the top) are left out, as are the clock
pins. The sample is every scalar port and the first, middle and last bit of each bus. The typical
view is not compared.

``make handoff-check-fails`` shows that both checks reject broken views. It moves, renames,
re-layers and mirrors to the north edge the tile's ``clk`` pin in copies of the tile's LEF, and
drops an obstruction layer, and expects the matching group of the pin check to fail. It makes
``reg_ack``'s arcs 0.2 ns late and drops ``reg_wdata[8]``'s arcs in copies of the top's slow view,
and expects the timing check, which passes the written view on those ports, to report them. An
empty LEF and a missing SPEF stop the checks.

Results on release-1.0
======================

The set of the release run (commit 258183f) was built with ``make handoff HANDOFF_RUN=release-1.0``
and checked with ``make handoff-check``. Its manifest is ``runs/release-1.0_manifest.tsv``. Both pin
checks pass: 377 pins, 504 pin shapes and 379 GDS labels at the top (signal pins 290 west, 59
south, 26 east), 239 pins and 248 shapes at the tile (237 signal pins south). The timing check
fails on three of the four views and is kept as a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Level, corner
     - Arcs
     - Misses
     - Largest differences, view against layout
   * - top, slow
     - 140
     - 34
     - ``tower_valid`` setup 467 ps pessimistic and hold 467 ps optimistic, ``tower_data[287]``
       466 ps, ``scan_in[6]`` 440 ps
   * - top, fast
     - 140
     - 28
     - ``tower_valid`` setup 157 ps pessimistic and hold 157 ps optimistic
   * - tile, slow
     - 122
     - 20
     - ``row_first`` setup 106 ps pessimistic, ``rst_n`` hold 59 ps optimistic
   * - tile, fast
     - 122
     - 0
     - ``row_first`` 35 ps, within the 50 ps tolerance

Every miss is an input with a long wire inside the block: the tower bus and ``tower_valid`` and
``tower_first``, the ``clk`` scan inputs and ``reg_addr[0]`` and ``reg_wdata[8]`` at the top, and
``row_first``, ``row_valid`` and ``rst_n`` at the tile. Setup is pessimistic and hold optimistic by
the same amount. ``write_timing_model`` starts each input arc at the port's driving cell, so
release-1.0's arcs hold the delay of the ``sg13g2_buf_2`` from the constraints into the port's wire
of about 0.2 pF (0.48 ns at ``tower_data[287]`` at slow). A chip timer puts its own driver in front
of the pin and counts that delay a second time. The clock-to-output arcs, which missed by up to
258 ps on top-route-9's views written from the nominal extraction, no longer miss now that each
view is written from its own corner's SPEF.

Views without the driving cell
-----------------------------

The views are now written from a copy of the final constraints without ``set_driving_cell``, since
OpenSTA has no command that removes a driving cell once it is read. We wrote the slow and fast
views of both levels again from release-1.0's final databases and SPEF, with no layout rebuilt,
and ran the timing check on them. The top was checked with the tile views that it was built with.
The figures below come from that test on release-1.0's layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 12 52

   * - Level, corner
     - Arcs
     - Misses, release-1.0 views
     - Misses, rewritten views
     - Largest difference, rewritten views against layout
   * - top, slow
     - 140
     - 34
     - 30
     - ``tower_data[287]`` setup 193 ps optimistic and hold 193 ps pessimistic
   * - top, fast
     - 140
     - 28
     - 0
     - ``tower_data[0]`` 30 ps
   * - tile, slow
     - 122
     - 20
     - 14
     - ``row_first`` setup 70 ps optimistic and hold 69 ps pessimistic
   * - tile, fast
     - 122
     - 0
     - 0
     - ``row_first`` 15 ps

The check compares like for like and is unchanged. Both of its runs drive each input from an
``sg13g2_buf_2``. In the layout run the buffer drives the port's wire from the SPEF. In the view run
it drives the view's pin capacitance (0.21 pF at ``tower_valid``), as a chip timer would, and the
arcs start at the pin.

What is left at slow comes from the edge, not the delay. The buffer's edge at a pin with 0.21 pF
takes 0.67 ns at slow and slows the first gate behind the wire. At ``tower_data[287]`` the hold
buffer there (``sg13g2_dlygate4sd3_1``) takes 1.42 ns after that edge and 1.24 ns after an ideal
one. A scalar arc cannot follow the edge, so on these inputs the slow views are now optimistic in
setup and pessimistic in hold. The fast views pass at both levels.

The check samples three bits of each bus, and the worst bits lie outside the sample. We also timed
every input that the check would time (319 at the top, 149 at the tile).

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level, corner
     - Arcs
     - Release-1.0 views, misses and largest
     - Rewritten views, misses and largest
   * - top, slow
     - 1276
     - 1198, ``tower_data[24]`` 749 ps
     - 1190, ``tower_data[175]`` 215 ps
   * - top, fast
     - 1276
     - not timed
     - 0, ``tower_data[178]`` 44 ps
   * - tile, slow
     - 594
     - 142, ``row_data[37]`` 127 ps
     - 74, ``row_data[37]`` 78 ps
   * - tile, fast
     - 594
     - not timed
     - 0, ``row_data[37]`` 17 ps

Rewritten this way, the tile's views change in their input constraints only, by up to 205 ps at
slow and 60 ps at fast (``row_data[37]``). The top reads these views, so its setup into the tiles
gains and its hold loses by up to as much. With the flow's final constraints, the top's worst hold
slack at a tile input goes from 249 ps to 241 ps at fast and from 730 ps to 705 ps at slow. The
typical views, the sign-off modes and a top rebuilt on the new tile views were not checked.

Until the inputs are buffered at the pins, the chip must keep 215 ps of setup margin on the top's
inputs at slow, for drivers at least as strong as ``sg13g2_buf_2``.
