=====================================
Tower isolation engine: design review
=====================================

Before design work the plan was worked through with concrete cases: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below has a failing case, and the specification has been
corrected as shown. The last column names the bench run, project test or sign-off check that
covers it. The bench runs, the four-lane test and the floorplan check have been run and pass.
The checks that need the top's final layout (gate-level simulation, sign-off timing and the
clock checks of the top, and the scan flush of the top's chains) have not been run yet and stand
in the pending list; at the tile they ran in its sign-off run (tile-route-4).

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the assembled-row register behind a root gate, beat 0 is lost. An enable register on
       the root branch sees ``tower_valid`` first at the edge that should capture beat 0, and an
       enable taken straight from the west pins has under 1 ns to reach the root. The bank address
       and enable registers miss the write at E1 the same way, and a port register behind an early
       gate lies more than the allowed 300 ps from the mean clock arrival of the port registers.
     - serious
     - Leaf gates beside the row-register halves and the bank control registers, enabled in the
       same cycle from ``tower_valid`` and the beat parity. Root-gate enables come from ordinary
       flops one cycle ahead, over at most about 2.5 ns. Bank gates open a cycle early, and
       ``A_MEN`` and ``A_WEN`` decide the access.
     - corners (isolated events after idle, gaps inside events), reset_clk (first beat at the first
       capture edge), the same runs in gatesim, signoff timing (clock-gating checks, port-register
       skew)
   * - R2
     - At four lanes the fetches, three cycles apart, fall on the writer's cycles. If each slip
       delays the later fetches, row 19 is read at E30 and the latency is about 50 against 42. At
       one event every 63 cycles the reader then falls 7 cycles further behind with each event until
       the slots run out and events are refused.
     - serious
     - One-row prefetch. The bank read register has a load enable and holds a row until the tile
       takes it. A fetch can then use any free port cycle and the tile keeps its pace.
     - tests/four_lanes.sh (workload with at least 50 events at 63 cycles, no drop, latency at most
       42, and back_to_back)
   * - R3
     - A write to THRESHOLD or RATIO between the first beats of two events changes the settings of
       the older event while its last band rows are still in the tiles (eta 12 to 15 at six lanes
       back to back, eta 14 and 15 at four lanes at 63 cycles).
     - serious
     - A copy of the settings per slot, taken at the first beat and sent with the reads. The tile
       latches it when the event's row 4 enters.
     - settings (writes between the first beats of back-to-back and of 63-cycle events)
   * - R4
     - BIST mode set or cleared while an event arrives. Rows written with ``A_BIST_EN`` high are
       lost and eight wrong candidates leave with ``cand_valid``. A functional access next to a
       change of ``A_BIST_EN`` breaks the macro's switching rule.
     - serious
     - BIST mode changes only when the writer, reader, tiles and output are idle. Beats are
       dropped and counted while it is requested or set. ``A_BIST_EN`` changes only with both
       enables low and the bank gates open for one edge on either side.
     - regport_bist (entry and exit in mid-traffic), the assertion in ``sram_64x64`` in every run
   * - R5
     - In shift, a 0 shifted into the second stage of a reset synchroniser resets every flop and
       clears the chains mid-shift. In test mode the scanned BIST sequencer can also toggle
       ``A_BIST_EN`` beside random macro accesses.
     - serious
     - With ``test_mode`` high the internal resets come from the pins, and ``A_MEN`` and
       ``A_BIST_MEN`` are held low.
     - scripts/scan_flush.py (0s and 1s through every chain), signoff timing (shift mode, reset
       bypass)
   * - R6
     - BIST read data has no route to the register port. Bringing the 768 read-register bits to
       the south end of the spine adds 768 wires across a spine cut that already carries about 500.
     - serious
     - Compare beside each read register against the expected word, with one sticky fail bit per
       macro, so twelve wires return. March C- runs on all macros in parallel.
     - regport_bist (March C- passes on clean macros and stays busy for its 645 cycles, a
       read-compare against a changed pattern sets all twelve fail bits), ``make bist-march-fails``
   * - R7
     - Counted at the ports, bus cycle to bus cycle, the latency is 22 and not 21. The planned
       spare cycle does not exist.
     - serious
     - Latency is defined at the bus on both ends. The budget is 22 cycles (42 at four lanes)
       with no spare.
     - workload (``FIGURE latency_cycles``, held by the goal on
       ``latency_six_lane_equivalent_cycles`` in signoff goals), tests/four_lanes.sh
   * - R8
     - The planned sizes give no square top. Three units are about 2,160 um tall and the two
       columns with the spine only 2,060 um wide. A 260 um spine cannot carry the 500 vertical
       wires, and a 450 x 900 um tile is at 59% and not 58%.
     - serious
     - Tile 455 x 910 um at 58%, top about 2.17 mm square with a spine of about 350 um, all
       recomputed from the first synthesis.
     - scripts/check_floorplan.tcl in CI on the placed tile (utilization, outline, pin sides, layers,
       chains) and on the placed top (outline, pin sides, macro orientation, keep-outs, macro
       diodes, layers, chains), each with a failing case; global-route overflow of the top in runs/
   * - R9
     - Macro hold at the slow corner is 1.11 ns on ``A_DIN`` and 1.02 ns on the address at the
       tree's clock slew, not the few picoseconds assumed. An address register beside the pins is
       about 0.45 ns short.
     - minor
     - Hold is budgeted at the real clock slew, with the early macro clock and a delay cell on
       each address and control pin.
     - signoff timing (hold, slow and fast corners)
   * - R10
     - The phi wrap of the local-maximum tie is undefined. Equal towers at phi 71 and phi 0 can
       give either seed.
     - minor
     - For the local maximum phi-1 modulo 72 counts as lower phi. The merge uses numeric phi.
     - corners (equal towers at phi 71 and phi 0), model unit tests
   * - R11
     - Three wording slips. The evaluated row is eta r-4, the four-lane kept list is final six
       cycles after the last row, and empty entries must not get the 12k phi offset.
     - minor
     - Corrected.
     - model unit tests, corners (events with fewer than eight seeds), tests/four_lanes.sh
   * - R12
     - A chain hop from a register on the early root branch to a late flop misses shift-mode hold
       by up to 2.7 ns.
     - minor
     - No register on the early root branch (see R1).
     - signoff timing (hold in shift mode, slow and fast corners)
   * - R13
     - A pulse output behind a gate (``best_valid``, ``cand_valid``) cannot fall if its gate closes
       first.
     - minor
     - The gate stays open for the edge that clears the pulse.
     - every bench run and gatesim (``cand_valid`` exactly eight cycles per event, ``cand_`` zero
       between events)

Further cases
=============

Four more cases came from a second reading of the corrected plan. They are fixed in the
specification as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Entering BIST mode waits for the engine to go idle, which never happens while traffic
       continues or while a link has stopped in the middle of an event. The register write then
       hangs.
     - serious
     - On entry the open event is dropped and counted, new beats are refused and counted, and only
       complete events drain, within the maximum wait that the specification states.
     - regport_bist (entry in mid-traffic and with a link stopped mid-event, with the wait timed)
   * - R15
     - A reset of one domain corrupts a register access in flight. The address and data stop being
       held when the ``sc_clk`` side resets, which lets the ``clk`` side write other data or another
       register. A ``clk`` reset clears the read data before it crosses.
     - serious
     - Hold registers without reset, loaded at the start of each transfer, and a read-data register
       without reset, loaded only at the access.
     - reset_clk and reset_sc (reset swept across every cycle of a transfer)
   * - R16
     - When a gap separates the two halves of a row, the bank gate has closed again by the write
       edge, so the row is never written.
     - serious
     - The bank gate stays open from the edge after the lower half is captured until that row's
       write edge has passed.
     - corners (gaps of several cycles between the halves of a row)
   * - R17
     - A reset during memory test drops ``A_BIST_EN`` together with the enables, and the macro sees
       no quiet edge on either side of the change.
     - minor
     - The reset clears ``A_MEN`` and ``A_BIST_MEN`` at once and forces the bank gates open.
       ``A_BIST_EN`` is cleared synchronously one edge later, and the next edge is quiet too.
     - the assertion in ``sram_64x64`` during reset_clk (``rst_n`` during March C-), gatesim from
       random start states
