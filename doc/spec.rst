=================================
Tower isolation engine
=================================

The tower isolation engine finds isolated electromagnetic candidates in one 16-row eta band of
the 72-tower phi ring of the Level-1 calorimeter trigger. An event arrives as 20 rows of 72
towers, is written into six SRAM banks, and is scanned by six identical tiles, one for each
12-column phi strip. Each tile keeps its four best seeds, and the top merges the 24 into the
event's eight candidates, which leave on the east edge. The engine is a hard macro on IHP SG13G2
at 140 MHz, hardened as two levels: the tile ``iso_tile``, built once and placed six times, and
the top ``iso_engine``.

Tower ET is an 8-bit code with a 0.5 GeV LSB. Code 255 means that the tower is saturated. The
ports and registers named below are specified in the interface document.

Names
=====

These names are used in the RTL, the constraints, the flow and the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Name
   * - Top level and its sign-off configuration
     - ``iso_engine``
   * - Tile level and its sign-off configuration
     - ``iso_tile``
   * - Main clock, 140 MHz (7.14 ns)
     - ``clk``
   * - Slow-control clock, 40 MHz (25 ns), asynchronous to ``clk``
     - ``sc_clk``
   * - Resets, active low
     - ``rst_n`` (``clk`` domain), ``sc_rst_n`` (``sc_clk`` domain)
   * - Modes
     - ``func``, ``shift`` (both clocks at 50 ns)
   * - Seed positions per tile per cycle
     - ``SEED_LANES``, 6 or 4, default 6
   * - SRAM macro, twelve instances
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
   * - Wrappers
     - ``sram_64x64``, ``clock_gate`` (on ``sg13g2_slgcp_1``), ``sync_2ff``, ``reset_sync``

``SEED_LANES`` is a parameter of both levels with the default ```ISO_SEED_LANES`` from
``rtl/iso_config.svh`` (6 unless the macro is defined). The top instantiates the tile without a
parameter override. The four-lane build is made by defining ``ISO_SEED_LANES=4``.

Events and beats
================

An event is 40 beats on the tower bus. A beat is 288 bits, 36 towers of 8 bits, qualified by
``tower_valid``, and tower i of a beat is in bits [8i+7:8i]. Beat 2r carries row r at phi 0 to
35 and beat 2r+1 carries row r at phi 36 to 71. ``tower_first`` marks beat 0. Rows run in
increasing eta.

.. list-table::
   :header-rows: 1

   * - Rows
     - Role
     - Eta
   * - 0, 1
     - lower halo
     - -2, -1
   * - 2 to 17
     - band
     - 0 to 15
   * - 18, 19
     - upper halo
     - 16, 17

For example, the tower at eta 3 and phi 40 is in row 5 and arrives in beat 11 as tower 4, in
bits [39:32]. ``tower_valid`` may be low between any two beats of an event for any number of
cycles, also between the two halves of one row.

The beats land in the 576-bit assembled-row register, the lower half (phi 0 to 35) on even beats
and the upper half on odd beats. Each half has its own leaf clock gate, enabled in the same cycle
by ``tower_valid`` and the expected beat parity.

Banks and slots
===============

Bank k (k = 0 to 5) holds 16 bank columns. Bank column j of bank k is phi (12k - 2 + j) modulo
72. Columns 2 to 13 are the bank's own strip (phi 12k to 12k+11), and columns 0, 1, 14 and 15 are
copies of the neighbouring strips, which the tile needs for its sums at the strip edges. Macro
``lo`` holds bank columns 0 to 7 and macro ``hi`` columns 8 to 15, with column c of a macro in
data bits [8c+7:8c]. A bank word is one row of 128 bits.

.. list-table::
   :header-rows: 1

   * - Bank
     - ``lo`` (columns 0 to 7)
     - ``hi`` (columns 8 to 15)
   * - 0
     - phi 70, 71, 0 to 5
     - phi 6 to 13
   * - 1
     - phi 10 to 17
     - phi 18 to 25
   * - 2
     - phi 22 to 29
     - phi 30 to 37
   * - 3
     - phi 34 to 41
     - phi 42 to 49
   * - 4
     - phi 46 to 53
     - phi 54 to 61
   * - 5
     - phi 58 to 65
     - phi 66 to 71, 0, 1

Each bank holds three events in rotating slots. The word address is slot x 20 + row (slot 2,
row 19 is word 59). Words 60 to 63 are not used by events. At each accepted first beat the
writer takes the next slot in rotation (0, 1, 2, 0 and so on). The pointer advances only for
accepted events. A slot is busy from its event's first beat until the edge that loads the fetch
of its row 19 into the bank command register (E1 at six lanes), two edges before that row is
loaded into the bank read register, or until its event is dropped, which frees it at once. A first
beat sees the busy flags as they stood before its edge, so a slot that is freed in the same cycle
still counts as busy and that event is an overrun.

**Write.** In the cycle after the edge that captured a row's upper half, all twelve macros are
written at that row's address from the assembled-row register, and the macros sample the write at
the next edge. The path from the register to the data pins has only buffers on it. A write always
wins the macro port, and a fetch that meets it in the same cycle waits for the next cycle without
a write.

**Read.** The reader follows the slots in order and skips the slot of a dropped event. It issues
the fetch of row r at an edge later than row r's write edge, in any cycle without a write. The
bank read register (128 bits per bank) has a load enable and holds its row until the tile input
register takes it, which gives a prefetch of one row. Rows go to the tiles no closer than
12/``SEED_LANES`` cycles apart, which is 2 at six lanes and 3 at four. All six banks and tiles
work in lockstep, with the same address in the same cycle. A fetch lands in the read register three
cycles after it is requested. It is therefore requested as soon as the row that it replaces will
leave the read register within two cycles, and at the latest 12/``SEED_LANES`` cycles after the
previous row went to the tiles, provided its row has been written.

With the prefetch, a collision with a write only moves a fetch and never the tile's pace. For
example, at four lanes the writer uses every second cycle of a back-to-back event while the tiles
take a row every third cycle, so some fetches fall on write cycles. Each such fetch moves to the
next free cycle, and the read register still holds the next row in time.

When an event is dropped at six lanes, the rows that were already fetched still go to the tiles.
They can never include row 19, and the next ``row_first`` restarts the tiles, so they produce no
candidates. At four lanes the reader has no spare cycle, and such a row would delay the next
event's row 0 by one row period. In the cycle after the drop, the sequencer therefore discards the
dropped event's rows that stand in the command, capture and read register stages (the rows of its
slot below the row the reader had reached) and gives back their 3 cycles each of pacing. Rows 17
to 19 of the previous event in that slot are kept, since they can still be in flight only while
the dropped event has fetched its first rows at most.

Seed rule
=========

For tile k, seed position p (local phi 0 to 11) is bank column p+2 and global phi 12k+p. Seeds
are evaluated for the 16 band rows only. Halo rows are neighbours and sum inputs, but never
seeds. The tile keeps the last four rows of its 16 columns and forms 3-row and 5-row column sums
as each row arrives. When assembled row r arrives (r = 4 to 19), it evaluates the 12 positions of
row r-2, which is eta r-4, at ``SEED_LANES`` positions per cycle.

**Sums.** For a position in row s, the core is the sum of the 3x3 towers centred on it (rows s-1
to s+1, bank columns p+1 to p+3), and the box is the sum of the 5x5 towers (rows s-2 to s+2, bank
columns p to p+4). The annulus is box minus core.

**Seed.** A position is a seed when its centre tower is at or above the threshold and is a local
maximum. The centre must be greater than or equal to its four neighbours at lower eta or at equal
eta and lower phi, and strictly greater than the other four. Codes compare as unsigned 8-bit
numbers.

::

              phi-1   phi   phi+1
    eta+1       >      >      >
    eta         >=   centre   >
    eta-1       >=     >=     >=

For the local maximum, phi-1 modulo 72 counts as lower phi. Bank column p+1 is thus always the lower
neighbour of position p, and every tile applies the same rule at the wrap. As an example, take
two equal towers at the same eta, one at phi 71 and one at phi 0. The tower at phi 0 needs only
to be at least its lower neighbour at phi 71, while the tower at phi 71 must be greater than its
upper neighbour at phi 0. The tower at phi 0 is the seed. In general, of two equal adjacent
towers the one at higher eta, or at equal eta and higher phi, wins the local maximum. For
example, a flat 3x3 block of equal towers in a lower surround gives exactly one seed, at its corner
of highest eta and highest phi.

A tower of 0 is never a seed, because it cannot be greater than its upper neighbours. Every seed
therefore has a core ET of at least 1, and a core ET of 0 marks an empty entry.

**Isolation.** A seed is isolated when its annulus is not saturated and 16 x annulus <= R x core,
where R is the 6-bit ratio. For example, with the reset value R = 4 a seed with core 100 is
isolated up to an annulus of 25 (400 <= 400) and not isolated at 26. With R = 0 a seed is isolated
only when its annulus is exactly 0.

Sums and saturation
-------------------

A tower of code 255 saturates every sum it enters. The core is saturated when any of its nine
towers is 255, and the box when any of its 25 is. The annulus is saturated exactly when the box is.
A saturated core is reported as 4095. An unsaturated core is at most 9 x 254 = 2286, which keeps
4095 the highest reported ET.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Seed with
     - Reported core ET
     - Isolated
     - Note
   * - no tower of 255 in the 5x5 box
     - core sum
     - by the rule
     - 
   * - a 255 in the 3x3 core
     - 4095
     - 0
     - the centre is then 255 as well, since a seed is at least its eight neighbours
   * - a 255 only in the outer ring of the box
     - core sum
     - 0
     - the annulus is saturated
   * - a 255 next to another 255 in phi or eta
     - 4095
     - 0
     - only the one at higher phi or higher eta is a seed
   * - every tower of the event at 255
     - 
     - 
     - there is no seed, because no tower is greater than its upper neighbours, and all eight
       entries are empty

Kept list
---------

Each tile keeps its four best seeds of the event, ordered by higher reported core ET, then lower
phi, then lower eta. Local phi order within a strip is the same as global phi order. With fewer
than four seeds the remaining entries are empty (all fields 0). The list is cleared at the second
edge after row 4 enters the tile, which is before the first seeds of eta 0 are inserted. Seeds of
a dropped event therefore never reach the next event's list.

The tile works on each row in a fixed pipeline. If row 19 enters the tile input register at edge
T, the stages at six lanes are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Stage
   * - T+1
     - column sums and the seed flags of all twelve positions
   * - T+2, T+3
     - core and box windows, six positions at each edge
   * - T+3, T+4
     - R x core and the annulus
   * - T+4, T+5
     - kept-list inserts, with the isolation compare
   * - T+5
     - ``best_`` register and ``best_valid`` loaded

At four lanes each position stage takes three edges (windows at T+2 to T+4), and ``best_valid``
is driven from the register loaded at T+6. ``best_valid`` is a one-cycle pulse, and the ``best_``
outputs hold their value until the next pulse. An event whose row 19 never arrives produces no
``best_valid``, and the next ``row_first`` starts afresh. After row 19 the tile takes no row until
the next ``row_first``. A ``row_valid`` without ``row_first`` in that time is ignored, so it
changes no ``best_`` output and gives no ``best_valid`` pulse.

Merge and output
================

The top captures the six lists at ``best_valid`` (all tiles pulse in the same cycle), adds 12k to
the phi of every non-empty entry of tile k, and merges the 24 entries into the event's eight under
the order of higher core ET, then lower phi (numeric, 0 to 71), then lower eta. Empty entries stay
all zeros and sort last. For example, entry (ET 80, eta 3, local phi 5) of tile 2 leaves as phi 29,
and it goes ahead of an entry with ET 80 at eta 1 and phi 30.

The merge has three stages after the capture at E10. At E11 three rank merges of 4 + 4 combine
tiles 0 and 1, 2 and 3, and 4 and 5 into ranked lists of eight. At E12 the ET of every entry is
compared with every entry of the other two lists (192 comparisons). At E13 each entry's place in the
event is its rank in its own list plus the number of entries of the other lists ahead of it, and the
entries placed 0 to 7 are selected. From E14 to E21 the output sends that list one entry per cycle.
Where two entries from different strips meet, only their ET is compared and the lower strip wins a
tie. This is the order of the rule, because every phi of a lower strip is lower.

Each row of comparisons against a ranked list is a prefix of ones, so a count is read from where the
row steps from one to zero, and no stage needs an adder. A rank merge of this kind relies on each
input list being ranked, which the kept list guarantees.

The eight candidates are the best eight of the 24 kept entries, not of every seed in the event.
If tile 0 finds six seeds that are all higher than any other seed of the event, only its best four
appear among the eight.

An event always gives exactly eight beats on eight consecutive cycles, in rank order.
``cand_valid`` is high on all eight and ``cand_first`` only on rank 0. An empty entry is sent as all
zeros with ``cand_valid`` high. Between events ``cand_valid`` and every ``cand_`` output are 0.

Latency and rate
================

Latency is counted bus cycle to bus cycle, from the edge E0 that captures an event's last tower
beat (beat 39) to the edge at which the receiver captures its last candidate beat. At six lanes it
is exactly 22 cycles, which equals the limit. A stage that is added must be paid for by one that is
removed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Six lanes
   * - E0
     - last beat (row 19, upper half) captured in the assembled-row register
   * - E1
     - row 19 written to all twelve macros
   * - E2
     - fetch of row 19 sampled by the macros
   * - E3
     - bank read register loaded
   * - E4
     - tile input register loaded (edge T of the kept-list timing)
   * - E5 to E9
     - tile stages T+1 to T+5 (`Kept list`_), ``best_valid`` driven from E9
   * - E10
     - merge input registers capture the six lists
   * - E11
     - three rank merges of 4 + 4
   * - E12
     - ET comparisons between the three lists of eight
   * - E13
     - best eight of the three lists selected in rank order
   * - E14
     - output register loaded with rank 0
   * - E15
     - receiver captures rank 0
   * - E21
     - output register loaded with rank 7
   * - E22
     - receiver captures rank 7

At four lanes the tiles take a row every 3 cycles instead of 2. Over the 19 row intervals of an
event whose beats come without gaps the reader falls 19 cycles behind the writer, and the kept
list needs one cycle more (T+6). The latency is then at most 22 + 19 + 1 = 42 cycles, which is the
four-lane limit.

The four-lane tiles need about 60 cycles for each event, so the limit depends on how far apart the
events end. The limit of 42 holds when every complete event's last beat comes at least 60 cycles
after the previous complete event's last beat, also with a dropped partial event between them (the
``framing`` run of the four-lane test). Gaps inside an event shorten its own latency, but if they
bring the next event's last beat closer than that, the next event and those behind it wait for the
rows before them, as when events come too fast. When last beats keep coming closer than 60 cycles
apart, the latency grows with the backlog until an event overruns. At the required rate, with one
beat per cycle inside an event and an event every 63 cycles, last beats come 63 cycles apart.

The input limits the rate to one event every 40 cycles at six lanes, and the tiles to one every 60
at four lanes. Both are within the required one event every 63 cycles. At six lanes an overrun
cannot occur. At four lanes it occurs when the last beats of complete events come closer than 60
cycles apart for long enough to fill the three slots.

Per-event settings
==================

At an event's first beat, the values of THRESHOLD and RATIO at that edge are copied into the slot's
settings (three copies of 14 bits). A register write that lands at the same edge is not seen. The
copy is sent to the tiles with every row of the slot on ``cfg_threshold`` and ``cfg_ratio``, and
the tile latches it when the event's row 4 enters, which is when it starts to evaluate eta 0. Each
event is therefore judged with its own settings while the previous one drains, even when the
registers change between two back-to-back first beats.

Framing errors and overrun
==========================

A valid beat with ``tower_first`` starts an event. After beat 39 the event is complete and
closed, and the next beat must carry ``tower_first``. There is no time-out. An event whose link
stops stays open, and keeps its slot, until the next ``tower_first``, a change to BIST mode or
``rst_n`` drops it.

.. list-table::
   :header-rows: 1
   :widths: 42 33 25

   * - Situation
     - Outcome
     - Counted
   * - ``tower_first`` while an event is open (fewer than 40 beats accepted)
     - the open event is dropped without candidates and the new one starts
     - EVENTS_DROPPED +1 (the dropped event's beats are not counted)
   * - Valid beat without ``tower_first`` while no event is open
     - the beat is dropped
     - BEATS_DROPPED +1
   * - First beat whose next slot in rotation is busy (overrun)
     - the event is refused whole, and its later beats are stray beats
     - EVENTS_OVERRUN +1, BEATS_DROPPED +1 for every beat, first beat included
   * - Valid beat while BIST mode is requested or active
     - the beat is dropped
     - BEATS_DROPPED +1
   * - Event open when a request for BIST mode arrives
     - the open event is dropped
     - EVENTS_DROPPED +1
   * - Beat before the first capture edge after ``rst_n``
     - ignored
     - not counted

For example, a whole event refused by an overrun adds 1 to EVENTS_OVERRUN and 40 to BEATS_DROPPED.
The counters saturate at 0xFFFF. Each count is registered at the edge at which its cause is seen
(for a beat, the edge that takes it), and the counter changes at the next edge.

Slow control
============

The register port is a four-phase request and acknowledge on ``sc_clk``, and the registers live in
the ``clk`` domain. At the start of a transfer the ``sc_clk`` side loads the address, direction and
write data into hold registers without reset, which stay unchanged until the next transfer starts,
and raises a request level. That level crosses to ``clk`` through ``sync_2ff``, while the hold
registers cross as qualified data. On the synchronised rising edge the ``clk`` side performs the
access, loads the result into a read-data register without reset, and raises an acknowledge level,
which crosses back through ``sync_2ff``. The ``sc_clk`` side then takes the read data into
``reg_rdata`` and raises ``reg_ack``. Neither reset can therefore change the address, data or
result of a transfer while the other side uses them.

A third synchroniser on ``sc_clk`` (``u_sync_clk_ready`` in ``reg_port``) is cleared at once by the
``clk``-domain reset and released two ``sc_clk`` edges after that reset ends. ``reg_ack`` can rise
only while it is set, which keeps an acknowledge from rising while the ``clk`` side is in reset or
has just left it. The ``clk`` side answers every access two ``clk`` cycles after it starts
(``access_valid``), apart from a write to BIST_MODE that changes the mode. If the synchronised
request falls before the answer, which only an ``sc_rst_n`` can cause, the ``clk`` side returns to
idle without acknowledging. A mode change that such a write has started completes, and the next
transfer is performed after it.

Memory test
===========

Memory test goes through the register port. Each macro's BIST port is driven from the ``clk``
domain, with ``A_BIST_CLK`` on the bank clock. A sequencer runs March C- on all twelve macros in
parallel, or single word writes and read-compares. The data word is a 16-bit background pattern P
repeated four times across the 64 bits. Each read is compared with the expected word beside the
bank read register, and a mismatch sets the macro's sticky fail bit, so only twelve wires return to
the spine. The fail bits are clocked by the ungated ``clk``, so a clear is not lost behind a
closed bank gate. The bit masks (``A_BM``, ``A_BIST_BM``) and ``A_DLY`` are tied high.

**Entering BIST mode.** A write of 1 to BIST_MODE raises ``bist_request`` at the edge after the
access starts. From the next edge the engine drops an open incomplete event and refuses every new
beat, both counted as in `Framing errors and overrun`_. Complete events drain through the reader,
tiles, merge and output, and their candidates come out as usual. The drain waits at least two
cycles and then until ``engine_idle`` is 1.
The bank gates are then forced open with ``A_MEN`` and ``A_BIST_MEN`` low, and ``A_BIST_EN`` rises
two cycles later. The gates stay forced open for the whole of BIST mode. The mode becomes active
three cycles after the edge that changes ``A_BIST_EN``, and the acknowledge level rises one cycle
later.

The wait from the write reaching the ``clk`` domain to its acknowledge is at most 160 ``clk``
cycles at six lanes and 300 at four lanes. We bound it by three complete events, one for each
slot, drained at the engine's rate, plus the last event's latency and the change of ``A_BIST_EN``,
which gives 3 x 40 + 22 + 5 = 147 and 3 x 60 + 42 + 5 = 227 cycles. Seen at the pins, from the rise
of ``reg_req`` to the rise of ``reg_ack``, the synchronisers add 4 ``clk`` and 5 ``sc_clk`` cycles
to the limit.

**Leaving BIST mode.** A write of 0 waits for a running command to finish, then ``A_BIST_EN``
falls. The bank gates stay forced open for three cycles after that edge, and the acknowledge level
rises one cycle later, four cycles after the change. ``bist_request`` falls at the same edge as the
acknowledge level rises, so beats are accepted again from the next edge. A write of the value that
BIST_MODE already has is answered like any other access.

**Commands.** Commands run only in BIST mode and when no command is running. A command takes a
copy of BIST_PATTERN and BIST_ADDRESS when it starts. The data it writes and the word it compares
against both come from that copy, so a write to either register during a command applies to the
next command only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Operation on all twelve macros
   * - March C-
     - with 0 = P x 4 and 1 = ~P x 4 over all 64 words: up(w0), up(r0, w1), up(r1, w0), down(r0,
       w1), down(r1, w0), up(r0), which is 640 accesses
   * - Write word
     - writes P x 4 at BIST_ADDRESS
   * - Read-compare
     - reads BIST_ADDRESS and compares it with P x 4

After its last access a command stays busy long enough for the compare of a last read to reach
the fail bits, so they are final by the time ``bist_done`` is set. The status bits are defined in the interface document.

**The A_BIST_EN rule.** The macro allows no read or write in the cycle before or after a change
of ``A_BIST_EN``. It may therefore change only with ``A_MEN`` and ``A_BIST_MEN`` low and the bank
gates open for one edge on either side, so that the macro sees the quiet edges. The ``sram_64x64``
wrapper holds an assertion that no access falls within one cycle of a change of ``A_BIST_EN``.

**A reset during memory test.** ``rst_n`` clears ``A_MEN`` and ``A_BIST_MEN`` at once and forces
the bank gates open, so the first ``clk`` edge in reset is quiet. ``A_BIST_EN`` has no asynchronous
reset and is cleared at that edge, and the second edge in reset is quiet as well. Both edges lie
within the minimum reset length.

Resets
======

Each reset is asserted asynchronously and released through ``reset_sync`` (two flops) in its own
domain. After a pin rises, the internal reset is released at the second rising edge of its clock,
and the third rising edge is the first at which the domain works. For ``clk`` this is the first
edge that can capture a tower beat, and for ``sc_clk`` the first that can sample ``reg_req``. No
port accepts a transfer while the logic behind it is in reset, and ``reg_ack`` does not rise while
either reset is active.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every event in flight is lost and none of its candidates leaves. ``cand_valid`` and every
       ``cand_`` output are 0 during the reset. Registers return to their reset values, counters
       and fail bits to 0, the slot pointer to slot 0, and BIST mode is left under the rule of
       `Memory test`_. The ``sc_clk`` side is unaffected.
   * - ``sc_rst_n`` alone
     - The ``sc_clk`` side is cleared (``reg_ack``, ``reg_rdata`` and the request level are 0).
       Event processing and the registers are unaffected, apart from a write in flight.
   * - both
     - Each domain behaves as above, in either order of assertion and release.

The outcome of a register transfer that meets a reset is given in the interface document. Because
both sides of the register handshake follow levels, a reset of one domain alone returns the
handshake to idle.

**Minimum lengths.** ``rst_n`` must be low for at least 8 ``clk`` cycles with ``clk`` running, and
``sc_rst_n`` for at least 4 ``sc_clk`` cycles with ``sc_clk`` running. Every control flop has an
asynchronous reset. The lengths therefore come from what must happen on clock edges in reset:

* ``rst_n`` needs two edges for the change of ``A_BIST_EN``. Its 8 cycles (57.1 ns) also span at
  least two ``sc_clk`` edges (50 ns), so the fall of the acknowledge level has passed the
  ``sc_clk`` side's synchroniser before ``reg_ack`` is allowed to rise again.
* ``sc_rst_n`` clears the request level at once. The ``clk`` side needs three edges (21.4 ns) to
  see it fall and drop its acknowledge. The 4 cycles (100 ns) cover that, and the ``sc_clk``
  side leaves its reset with a true low acknowledge.

After a reset of minimum length from any state the engine is in its reset state. The registers
without reset (the hold registers, the read-data register and the datapath) are loaded before
they are used again.

Test
====

Both levels have full scan with ``sg13g2`` scan flops. Shift runs both clocks at 50 ns. The
clock gates are ``sg13g2_slgcp_1`` cells. The gates instantiated in the RTL take ``scan_en`` on their
test enable, and the gates that synthesis infers take ``scan_en`` OR ``test_mode``. With
``test_mode`` high the internal resets come straight from the ``rst_n`` and ``sc_rst_n`` pins. A 0
shifted into a synchroniser's second stage then cannot reset the chains during shift. ``A_MEN`` and
``A_BIST_MEN`` are held low as well, which keeps every scanned state away from the macros.
``test_mode`` clears the sequencer's ``bist_men`` after its flop in ``reg_block``, and
``sram_64x64`` gates both enables again at the macro pins.

The top has seven chains. Chain 0 holds the ``sc_clk`` flops. Chains 1 to 6 hold ``clk`` flops,
and chain k ends with tile k-1's two chains. No chain mixes clocks or ends on a synchroniser's first
stage. The tile's two chains hold 719 flops each, and chain 0 takes the western half of the tile.
The top's chain lengths follow from its scan insertion.

Floorplan
=========

**Tile.** ``iso_tile`` is a 1:2 rectangle at 58% starting utilization, 869.76 x 434.70 um (see
`Outlines`_), with every pin on Metal2 on its south (long) edge. Its logic is sliced by phi column.
The eight pins of ``row_data`` column j sit under the sixteenth of the edge that holds column j, so
each column's history and sums sit above its own pins. ``clk`` is at the middle of the edge, the
other inputs lie to the west of it and the kept-list outputs to the east. It routes on Metal1 to
Metal4, and its horizontal Metal5 straps are its supply pins.

**Top.** ``iso_engine`` is square. The tiles and their banks form two columns of three units. A
unit is, from north to south, the tile, a read channel, the ``lo`` macro with its pins facing
north, the ``hi`` macro with its pins facing south, and a bank channel. The left column holds units
0, 1 and 2 from north to south and the right column units 3, 4 and 5 from south to north, so every
phi neighbour, the wrap from 71 to 0 included, is a neighbouring unit. Each bit of the assembled-row
register then has its loads in one unit row or in two adjacent ones.

::

   west                                                              east
    +-------------------------+-----------+-------------------------+  north
    | tile 0                  |           |                  tile 5 |
    | read channel            |           |            read channel |
    | lo 0 (pins north)  | gap|           |gap |  lo 5 (pins north) |
    | hi 0 (pins south)  |    |   spine   |    |  hi 5 (pins south) |
    | bank channel            |           |            bank channel |
    +-------------------------+           +-------------------------+
    | unit 1                  |           |                  unit 4 |
    +-------------------------+           +-------------------------+
    | unit 2                  |  reg port |                  unit 3 |
    +-------------------------+--scan-----+-------------------------+  south
      tower_ on west            clk, reg_, scan_ on south   cand_ on east

The ``lo`` macros are placed MX or R180 and the ``hi`` macros R0 or MY, never turned by 90
degrees. The tiles are placed R0 or MY, so that their pins face the read channel. Standard cells
keep 2 um from every macro. The tile's abstract shows no gates behind its pins, and the SRAM's
leaves out the SRAM's own wire behind each input, so every macro input, and every gate that a
macro output drives, gets an antenna diode beside it from the flow; the README lists the pins and
gates of the final layout that are left without one or over the ratio. The macros sit against the die's outer edges, which leaves a gap on
the spine side for the ``hi`` read data to climb to the read channel. Metal1 to Metal4 are blocked over the macros and
Metal5 runs horizontally there. No signal crosses a macro row vertically. The input bus crosses the left
column on Metal5 over the macros, and the 26 output wires cross the right column the same way. The
spine holds the assembled-row register, the bank sequencer, the clock root and gates, the merge and
the output register, with the register port, slow-control logic and scan at its south end. The bank
address and enable registers and the read register of each bank are placed beside the macro pins.
There are no plain channels between tiles.

Clocking
========

``clk`` enters on the south edge and runs up a trunk in the spine to a root at the centre of the
die. Next to the root sit 13 gates: one for each tile, one for each bank (both macros, their BIST
clocks and the bank read register) and one for the merge and output. A root gate sees its clock
about 3.5 ns before the flops behind it. Its enable therefore comes from an ordinary flop on the
ungated clock that decided one cycle earlier, with little logic after it. No enable register sits on the
early root branch, because a scan hop from such a register to a late flop would miss shift-mode
hold. In the table T is the edge at which a row enters the tile input register.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Open
   * - Bank
     - from the edge after a lower half is captured until that row's write edge has passed (also
       across gaps between the halves), for every fetch, in BIST mode, during reset (forced), and
       for the quiet edges around a change of ``A_BIST_EN``
   * - Tile
     - for each row, edges T to T+7 (T+8 at four lanes), while a fetched row waits in the
       read register, and during reset (its enable flop resets to 1)
   * - Merge and output
     - for row 19, edges T+1 to T+19 (T+20 at four lanes), which covers the capture of the lists
       and the edge that clears ``cand_valid`` after the eighth beat

The six tile gates share one enable flop, and the merge gate has its own. The six bank gates
share one enable, the OR of the sequencer's enable flop and the force flop of the register block.
``A_MEN``, ``A_WEN`` and ``A_REN`` decide whether an open bank gate leads to an access. A pulse
output behind a gate keeps its gate open for the edge that clears it, and the tile and merge holds
above include one spare edge.

The assembled-row halves and the bank address and enable registers have no notice of their loads,
so they use leaf gates beside them, enabled in the same cycle from ``tower_valid`` and the beat
parity (the bank command register also for a fetch), and clocked like the other port registers.
The bank read register and the merge stage registers also load through leaf gates behind their
root gates. For the read register this keeps a load-enable mux off the macro read path
(`Read path`_). Synthesis infers a further gate for each register enable that covers 8 bits or
more.

Insertion delay at the slow corner is at most 5.1 ns to any flop, split as 3.3 ns from the ``clk``
pin to a tile's clock pin, 1.5 ns inside the tile and 0.3 ns of margin. The bank read registers and
the merge input registers are balanced to the tile flops. The macro clock pins are placed about
0.4 ns earlier, which helps both the read path and the macros' input hold. The port registers are
clocked near the mean clock arrival, from which the port budgets in the integration notes are
counted.

With no events arriving only the root, the gates, the sequencer, the synchronisers and the
register port toggle. This is how the idle standard-cell power is held to at most 15% of the
full-load figure of the sustained workload.

``sc_clk`` has its own small tree at the south end of the spine. The only paths between the two
clocks are the synchronised levels and the qualified hold and read-data registers of the register
port. ``sc_clk`` may stop at any time. The ``clk`` domain works on with the register values in
force, and a transfer finishes once ``sc_clk`` runs again.

Power
=====

Tiles have Metal1 rails, sparse Metal4 straps 2 um wide and horizontal Metal5 straps 4 um wide,
both at a pitch of 75.6 um. The top has Metal5 straps over the macros, which join their Metal4
supply pins, and a grid on TopMetal1 and TopMetal2, which joins each tile's Metal5 straps from
TopMetal1. The static drop limit of 3% per rail is shared as 2.0% inside the tile and 1.0% in the
top, because the drops of the two levels add. TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them for more than
50 um, in straps and rings too.

Sizes and margins
=================

Cell counts
-----------

``SEED_LANES`` is set to the value whose tile cell count at first synthesis is nearer 17,000.
Six lanes is nearer, so ``SEED_LANES`` is 6. The outlines below are recomputed from the measured
cell area, and the outline is fixed at RTL freeze. The quick synthesis is Yosys with ABC on the
slow library, and the flow's synthesis infers the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - Estimate
     - First synthesis
   * - Tile cells at six lanes
     - 17,000 (about 1,550 flops)
     - 12,923 (1,435 flops) in the quick synthesis, 15,290 (1,438 flops) in the flow
   * - Tile cells at four lanes
     - 
     - 11,591 (1,366 flops) in the quick synthesis
   * - ``SEED_LANES``
     - 6
     - 6
   * - Tile cell area
     - 240,000 um2
     - 213,152 um2 on the floorplan database
   * - Top's own logic
     - 12,000 cells (about 2,900 flops)
     - 12,327 cells (3,308 flops) in the quick synthesis, tile and macros as black boxes

Outlines
--------

The tile's core area is its cell area divided by 0.58. The cell area is taken on the floorplan
database, after ABC's buffers are removed and the scan flops are swapped in, because both change
it. That gives 213,152 / 0.58 = 367,500 um2. The die is a 1:2 rectangle with a margin of 4.8 um at
its short edges and one row (3.78 um) at its long edges, and the core is rounded to whole rows
and sites. The core is then 860.16 x 427.14 um (113 rows), the die 869.76 x 434.70 um
(0.378 mm2) with its long edge horizontal, and the starting utilization 58.01%. The earlier
estimate of 455 x 910 um came from the estimated 240,000 um2 of cells.

A unit is 434.70 um of tile, an 80 um read channel, two macros of 64.36 um and a 60 um bank
channel, which is 703.42 um, and three units are 2,110.26 um tall. Two columns of 869.76 um leave
2,110.26 - 1,739.52 = 370.74 um for the spine when the die is square, which is more than the
narrowest spine of 350 um. The die is then about 2,110 um on a side (4.45 mm2). The macro is
784.48 um wide, which leaves a gap of 85.28 um on the spine side of each column.

The channels were then widened from the top's global-route overflow (`Channels and spine`_) to a
110 um read channel and an 85 um bank channel. A unit is then 434.70 + 110 + 2 x 64.36 + 2 + 85 =
760.42 um (the 2 um keep the two macros apart), three units are 2,281.26 um, and with the core
margin of 25 um on each side and rounding to rows the die is 2,336.04 um square (5.457 mm2). The
spine takes up the difference between the columns and the square, 541.9 um, and the gap beside
each macro row stays 85.28 um. These are the outline figures of the first full pass (run
top-route-1).

Channels and spine
------------------

Horizontal signals in the channels use Metal3 and Metal5, each with a 0.48 um track pitch, which
gives 4.17 tracks per um of channel height. Vertical signals in the spine use Metal2 and Metal4 at
0.42 um, and the spine's cells leave mostly Metal4 free. The counts below are per unit and are the
starting point only, because the heights and the spine width are set from the global-route overflow
of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 47 15 20

   * - Place
     - Wires
     - Tracks
     - Use
   * - Read channel, 80 um
     - ``lo`` write data 64, ``hi`` read data from the gap 64, tile inputs 16, tile outputs 85,
       bank controls and BIST bus about 40, clock, reset, scan and fail bits about 10, in all
       about 280
     - 333
     - 84%, the tightest place
   * - Bank channel, 60 um
     - ``hi`` write data 64, ``hi`` read data to the gap 64, bank controls about 12, in all about
       140, beside the address registers and their delay cells
     - 250
     - 56%
   * - Spine, 370.74 um
     - about 500 vertical wires between unit rows
     - 882 on Metal4
     - 57%
   * - Macro rows of a unit, 128.7 um
     - about 97 of the 290 input wires, on Metal5
     - 268 less the macro straps
     - 

Latency budget
--------------

The latency budget is the stage table of `Latency and rate`_. It is exactly 22 cycles at six lanes
and 42 at four, and neither has a spare cycle.

Read path
---------

The bank read register captures the macro's data one cycle after the read. The margin at the slow
corner is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Clock period
     - 7.14
   * - Macro clock ahead of the read register
     - +0.40
   * - Macro clock to ``A_DOUT``, 5.32 ns with 5% late derate
     - -5.59
   * - Setup uncertainty
     - -0.21
   * - Setup of ``sg13g2_sdfrbpq_1``
     - -0.32
   * - Left for the wire from ``A_DOUT`` and the clock OCV after the bank gate
     - 1.42

Without the early macro clock about 1.0 ns would remain. Each read-register flop is placed within
about 100 um of its ``A_DOUT`` pin. The wire then costs a few tens of picoseconds.

Macro input hold
----------------

At the slow corner and a clock slew of 0.19 ns the macro needs 1.11 ns of hold on ``A_DIN`` and
1.02 ns on the address, 0.43 ns at the fast corner. With the hold uncertainty of 0.05 ns the
address must stay for 1.07 ns after the macro's clock edge. The early macro clock gives 0.40 ns
and the clock-to-output of the address flop about 0.26 ns after early derate. A register
beside the pins is then 0.41 ns short. A delay cell on each address and control pin covers that
(``sg13g2_dlygate4sd3_1`` is about 0.54 ns at the slow corner). The write data need 1.16 ns and
are 0.50 ns short in the same way. They come from the assembled-row register over up to about 1 mm
of buffered wire, which covers that on most paths, and hold buffers are added where the wire alone
is too short.

The fast corner is tighter. The early clock, the flop and the delay cell all shrink to roughly
45%, which leaves an estimated 0.05 ns over the 0.48 ns that the address needs there. Hold at the
fast corner in sign-off decides, and repair adds delay where it is short.

Enable paths
------------

A root gate's clock arrives about 3.5 ns before that of the flop that drives its enable. The
enable then has 7.14 - 3.5 - 0.21 = 3.43 ns for the flop's clock-to-output (about 0.4 ns), the wire and
the gate's setup (about 0.3 ns). We budget at most about 2.5 ns for the logic and wire after the
enable flop.
