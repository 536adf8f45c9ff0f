=======================================
Tower isolation engine: interface
=======================================

The engine has three interfaces. Events come in on the tower bus on the west edge, candidates leave
on the east edge, and configuration and memory test use a four-phase register port on the south
edge. The tower bus and the candidate output are sampled and driven at rising edges of ``clk``, and
the register port at rising edges of ``sc_clk``. The function behind these ports (beat order, seed
rule, latency, resets and memory test) is given in the specification.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 15 7 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - main clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - ``clk`` domain reset, active low
   * - ``sc_clk``
     - in
     - 1
     - 
     - south
     - slow-control clock, 40 MHz, asynchronous to ``clk``. It may stop at any time, and a
       transfer finishes once it runs again.
   * - ``sc_rst_n``
     - in
     - 1
     - async
     - south
     - ``sc_clk`` domain reset, active low
   * - ``tower_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is on ``tower_data``
   * - ``tower_first``
     - in
     - 1
     - ``clk``
     - west
     - the beat is beat 0 of an event (read only with ``tower_valid``)
   * - ``tower_data``
     - in
     - 288
     - ``clk``
     - west
     - 36 towers, tower i in bits [8i+7:8i]
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - east
     - a candidate beat is on the ``cand_`` outputs
   * - ``cand_first``
     - out
     - 1
     - ``clk``
     - east
     - the beat is rank 0
   * - ``cand_et``
     - out
     - 12
     - ``clk``
     - east
     - core ET, 4095 when saturated, 0 for an empty entry
   * - ``cand_iso``
     - out
     - 1
     - ``clk``
     - east
     - the candidate is isolated
   * - ``cand_eta``
     - out
     - 4
     - ``clk``
     - east
     - eta 0 to 15
   * - ``cand_phi``
     - out
     - 7
     - ``clk``
     - east
     - phi 0 to 71
   * - ``reg_req``
     - in
     - 1
     - ``sc_clk``
     - south
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``sc_clk``
     - south
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 4
     - ``sc_clk``
     - south
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 16
     - ``sc_clk``
     - south
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - ``sc_clk``
     - south
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``sc_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - reset bypass and macro enables held low
   * - ``scan_in``
     - in
     - 7
     - 
     - south
     - chain 0 on ``sc_clk``, chains 1 to 6 on ``clk``
   * - ``scan_out``
     - out
     - 7
     - 
     - south
     - chain outputs

Tower bus
---------

A beat is taken at every rising ``clk`` edge at which ``tower_valid`` is high. ``tower_first`` and
``tower_data`` are read only at those edges. Beats of one event need not be consecutive. In the
example below, beat 2 (the lower half of row 1) and beat 3 (its upper half) are separated by a gap
of two cycles. Row 1 is written to the banks in the cycle after edge 6, and row 0 in the cycle
after edge 2.

::

   clk edge       1    2    3    4    5    6    7
   tower_valid    1    1    1    0    0    1    1
   tower_first    1    0    0    x    x    0    0
   tower_data     b0   b1   b2   x    x    b3   b4

The first edge that can take a beat after ``rst_n`` is the third rising edge after ``rst_n``
rises. Beats before it are ignored and not counted.

Candidate output
----------------

The output register is loaded with rank 0 at edge E14 and with rank 7 at E21, and the receiver
captures the eight beats at E15 to E22. The values below are those in the cycle after each edge.

::

   after edge     E13  E14  E15  E16  E17  E18  E19  E20  E21  E22
   cand_valid      0    1    1    1    1    1    1    1    1    0
   cand_first      0    1    0    0    0    0    0    0    0    0
   rank            -    0    1    2    3    4    5    6    7    -
   other cand_     0    v    v    v    v    v    v    v    v    0

Outside the eight beats of an event every ``cand_`` output is 0. An empty entry is a beat with
``cand_valid`` high and every other field 0. The output has no back-pressure.

Register port
-------------

A transfer follows four phases:

1. The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``, in
   the same cycle or later. It holds all four until ``reg_ack`` rises.
2. The engine performs the access and raises ``reg_ack`` with ``reg_rdata`` valid.
3. The requester drops ``reg_req``.
4. The engine drops ``reg_ack``. The next transfer may start once ``reg_ack`` has been seen low.

``reg_ack`` rises only while ``reg_req`` is high and, apart from ``sc_rst_n``, falls only after
``reg_req`` has fallen.

::

   sc_clk edge    s0        ...            sa        ...  sb  ...  sc
   reg_req     ___/-------------------------------------\______________
   reg_addr    ===X= held ============================X=================
   reg_ack     __________________________/----------------------\______
   reg_rdata   ==========================X== valid ============X=======

The engine samples ``reg_req`` at s0. The request crosses to ``clk``, the access is done, and the
acknowledge crosses back. At 140 and 40 MHz ``reg_ack`` rises at the fourth to sixth rising
``sc_clk`` edge after s0 (sa), and falls at the third to fifth edge (sc) after the edge that
samples ``reg_req`` low (sb). The edge within each range depends on the phase between the clocks,
and the requester must not assume one. As an example, at 40 MHz a register access is acknowledged
100 to 175 ns after ``reg_req`` rises. A write to BIST_MODE that changes the mode is acknowledged
only when the change has completed. The first edge that can sample
``reg_req`` after ``sc_rst_n`` is the third rising ``sc_clk`` edge after ``sc_rst_n`` rises.

For a read and for a write, ``reg_rdata`` holds the register's value two ``clk`` cycles after the
access starts in the ``clk`` domain (for a BIST_MODE write that changes the mode, at its end).
After a write this is the new value, which reads 0 for BIST_COMMAND and BIST_FAIL, and for a
cleared counter unless a count meets the write. Outside ``reg_ack`` the value of ``reg_rdata`` is not to be used, and after ``sc_rst_n``
it is 0.

Registers
=========

The registers are 16-bit words in the ``clk`` domain. Bits not listed read 0 and ignore writes.
Unused addresses read 0 and ignore writes. A write to a read-only register is ignored and still
acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 10 48

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0
     - THRESHOLD
     - RW [7:0]
     - 0x0010
     - seed threshold (ET code)
   * - 0x1
     - RATIO
     - RW [5:0]
     - 0x0004
     - isolation ratio R
   * - 0x2
     - STATUS
     - RO [3:0]
     - 0x0008
     - state of the engine and memory test, below
   * - 0x3
     - BEATS_DROPPED
     - RO, write clears
     - 0x0000
     - beats dropped (stray, refused or in BIST mode), saturating at 0xFFFF
   * - 0x4
     - EVENTS_DROPPED
     - RO, write clears
     - 0x0000
     - partial events dropped by a new ``tower_first`` or by entering BIST mode, saturating
   * - 0x5
     - EVENTS_OVERRUN
     - RO, write clears
     - 0x0000
     - events refused for want of a free slot, saturating
   * - 0x6
     - BIST_MODE
     - RW [0]
     - 0x0000
     - 1 enters BIST mode and 0 leaves it, acknowledged when done, reads 1 only while the mode
       is active (as STATUS bit 0)
   * - 0x7
     - BIST_COMMAND
     - WO [1:0]
     - 
     - 1 March C-, 2 write word, 3 read-compare, 0 nothing, reads 0
   * - 0x8
     - BIST_PATTERN
     - RW [15:0]
     - 0x0000
     - background pattern P, repeated four times across the 64-bit word
   * - 0x9
     - BIST_ADDRESS
     - RW [5:0]
     - 0x0000
     - word for write word and read-compare
   * - 0xA
     - BIST_FAIL
     - RO [11:0], write clears
     - 0x0000
     - sticky fail bit per macro, bit 2k for bank k ``lo`` and 2k+1 for bank k ``hi``
   * - 0xB to 0xF
     - 
     - 
     - 0x0000
     - unused

"Write clears" means that a write of any value sets the register to 0.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``bist_mode``
     - BIST mode is active, from the end of entry to the start of leaving
   * - 1
     - ``bist_busy``
     - a command is running, including five idle cycles after its last access
   * - 2
     - ``bist_done``
     - the last command has finished and its fail bits are final. Cleared when the next command
       starts, and kept through an ignored command and after BIST mode is left.
   * - 3
     - ``engine_idle``
     - nothing is in flight. It is 0 from the edge that accepts an event's first beat until the
       edge after ``cand_valid`` falls at the end of that event, and for the rows of a dropped
       event until edge T+7 (T+8 at four lanes), where T is the edge at which the last of them
       enters the tile input register. A refused beat leaves it unchanged.

Tile ports
==========

``iso_tile`` has every pin on its south edge. All inputs are sampled and all outputs driven at
rising edges of its ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 17 7 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock from the tile's root gate in the top
   * - ``rst_n``
     - in
     - 1
     - reset, already synchronised to ``clk`` in the top
   * - ``row_valid``
     - in
     - 1
     - a row is on ``row_data``, and the tile input register takes it at the next edge
   * - ``row_first``
     - in
     - 1
     - the row is row 0 of an event (read only with ``row_valid``)
   * - ``row_data``
     - in
     - 128
     - bank columns 0 to 15, column j in bits [8j+7:8j], which is phi (12k-2+j) modulo 72 for tile k
   * - ``cfg_threshold``
     - in
     - 8
     - the event's seed threshold, valid with ``row_valid``
   * - ``cfg_ratio``
     - in
     - 6
     - the event's R, valid with ``row_valid``
   * - ``best_valid``
     - out
     - 1
     - one-cycle pulse, the kept list of the event is final on the ``best_`` outputs
   * - ``best_et``
     - out
     - 48
     - entry i (rank i, 0 the best) in bits [12i+11:12i]
   * - ``best_iso``
     - out
     - 4
     - entry i in bit i
   * - ``best_eta``
     - out
     - 16
     - entry i in bits [4i+3:4i]
   * - ``best_phi``
     - out
     - 16
     - entry i in bits [4i+3:4i], local phi 0 to 11
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied 0 in the RTL and stitched by the flow

Rows come at least 12/``SEED_LANES`` cycles apart (2 at six lanes, 3 at four) with any larger gap.
A row with ``row_first`` sets the row count to 0. A row without ``row_first`` outside an event, or
after row 19, is ignored. The tile input register takes ``row_data`` at every edge, so the data
need only be valid in cycles with ``row_valid``. The tile takes ``cfg_threshold`` and ``cfg_ratio``
from the pins at the edge at which the event's row 4 enters and ignores them at other rows. If row
19 is on ``row_data`` in the cycle before edge T, the tile input register takes it at T, and
``best_valid`` is high in the cycle after edge T+5 (T+6 at four lanes).

::

   after edge     T-1   T    T+1  T+2  T+3  T+4  T+5  T+6
   row_valid       1    0    x    x    x    x    x    x     (row 19)
   best_valid      0    0    0    0    0    0    1    0     (six lanes)
   best_           old  old  old  old  old  old  new  new

The ``best_`` outputs hold their value from the ``best_valid`` cycle until the next pulse. Their
flops have no reset, so from reset until the first ``best_valid`` their value is undefined. An
empty entry is all zeros.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or resource. Where the
outcome depends on the phase between the two clocks, the order is free, and a test must accept
either result.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A register transfer and ``rst_n``, before ``reg_ack`` has risen
     - From the fall of ``rst_n``, ``reg_ack`` does not rise until the access has been performed
       again after the reset, and an acknowledge already on its way is discarded. The access is
       repeated with its held address and data, also if it had already been done, and
       acknowledged. A write leaves the written value, and a read returns the value read after
       the reset (the reset value for a register that has not changed since).
   * - A register transfer and ``rst_n``, after ``reg_ack`` has risen
     - The transfer is complete, and ``reg_ack`` stays high until ``reg_req`` falls. If
       ``reg_req`` is still high when the ``clk`` side leaves reset, the access is performed once
       more, so a written register ends at its written value or at its reset value, and the order
       is free.
   * - A register transfer and ``sc_rst_n``
     - ``reg_ack`` and the request level are cleared and the transfer is not acknowledged. If the
       access has not been answered when the request level falls in the ``clk`` domain, the
       ``clk`` side returns to idle without an acknowledge. The write may or may not take effect,
       and if it does, only with its own address and data. A mode change that the cut write has
       started completes, and the next transfer is performed after it. For example, a write of 0
       to BIST_MODE that follows a write of 1 cut during the drain is acknowledged after the
       entry and leaves BIST mode. A ``reg_req`` held high through the reset starts a new transfer
       at the first working ``sc_clk`` edge, which is acknowledged as usual.
   * - A register transfer and both resets
     - The transfer is lost. A ``reg_req`` held high through both resets is served once both domains
       are out of reset.
   * - A request in the first cycle after a reset ends
     - After ``sc_rst_n`` it is sampled at the third rising ``sc_clk`` edge after the pin rises.
       After ``rst_n`` it waits until the ``clk`` side works, from the third rising ``clk`` edge,
       and is then served. A request never hangs.
   * - A write to THRESHOLD or RATIO and an event's first beat
     - Events keep the settings in force at their own first beat. If ``reg_ack`` rose before the
       edge that takes the first beat, the event uses the new value. If ``reg_req`` rose after
       that edge, it uses the old one. In between the order is free.
   * - A write of 1 to BIST_MODE and events in flight
     - An open incomplete event is dropped at once and counted, also when its link has stopped.
       Complete events drain and their candidates are right. Beats are dropped and counted from
       the second edge after the access starts in the ``clk`` domain. Between the rise of
       ``reg_req`` and that edge the order is free, and every beat after ``reg_ack`` rises is
       dropped.
   * - A write of 0 to BIST_MODE and new events
     - A running command finishes first. A first beat before the rise of ``reg_req`` is dropped and
       a first beat after the rise of ``reg_ack`` is accepted. In between the order is free.
   * - A write of 0 to BIST_MODE and a running command
     - The write waits for the command to finish and is then acknowledged.
   * - A functional read and write on one bank cycle
     - The write wins. The fetch moves to the next cycle without a write, and the tiles keep their
       pace because the bank read register holds the next row. Only the latency can show it, and it
       stays within the specification's limits.
   * - A new event and no free slot
     - The event is refused whole (EVENTS_OVERRUN +1, BEATS_DROPPED +1 for each of its beats). The
       events in the slots are unaffected.
   * - ``tower_first`` inside an event
     - The open event is dropped without candidates (EVENTS_DROPPED +1) and the beat starts a new
       event, which takes the next slot in rotation or overruns if that slot is busy.
   * - An event dropped for two reasons in one cycle
     - It is counted once in EVENTS_DROPPED.
   * - A counter increment and a clearing write in one cycle
     - The order is free. The increment may be lost, and the counter and the write's ``reg_rdata``
       read 0 or 1.
   * - A BIST command while a command runs, outside BIST mode, or with the value 0
     - The command is ignored and acknowledged as usual. It changes neither STATUS (``bist_done``
       included) nor BIST_FAIL.
   * - A write to BIST_PATTERN or BIST_ADDRESS while a command runs
     - The register takes the new value. The running command keeps the copy taken at its start
       for its writes and compares, and the next command uses the new value.
   * - A write to BIST_FAIL and a failing compare of a running command
     - The order is free, and that compare's fail bit may be lost.
   * - A write to THRESHOLD or RATIO in BIST mode
     - The write takes effect and applies to events after BIST mode is left.
   * - ``rst_n`` during a memory test command
     - The command stops, BIST mode is left under the macro's ``A_BIST_EN`` rule, and BIST_FAIL and
       STATUS return to their reset values.
   * - ``cfg_threshold`` or ``cfg_ratio`` changing while an event is in a tile
     - The tile uses the values latched at the event's row 4.
   * - ``row_first`` while an event is in a tile
     - The tile starts afresh. The interrupted event gives no ``best_valid``.
