Mutant survivors of the function checks (mutants-1 to mutants-3)
=================================================================

The function checks of both levels (``signoff run ... --only lock,design,bench,coverage,mutants
-j 6``) were run on commit 54c53f0 (mutants-1) and again with the tile's own bench added
(mutants-2). In mutants-2 the tile was run on b8e83aa and the top on d2f8aa2, whose top-level
inputs are the same. Both runs pass every check at both levels, the draw is the same in both, and
so are the five survivors. None of them can be caught by a legal input sequence at the ports of
its level. Tile mutants 8, 12 and 103 change nothing at the tile's ports for such inputs. Top
mutant 106 breaks a rule of the tile's interface that the top never exercises, and the tile's new
bench checks that rule. Top mutant 14 breaks the idle clock gating, which no port can show.
Mutants-3 repeated the top's checks at 4 threads with the March C- timing described below, on
commit 693b11c with the new check in the bench, and gave the same figures and the same two survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Caught, all modules (bar 26 of 30)
     - Caught, control logic (bar 14 of 20)
     - Survivors
   * - top
     - mutants-1
     - 29
     - 19
     - 14, 106
   * - top
     - mutants-2
     - 29
     - 19
     - 14, 106
   * - top
     - mutants-3
     - 29
     - 19
     - 14, 106
   * - tile
     - mutants-1
     - 28
     - 19
     - 8, 12, 103
   * - tile
     - mutants-2
     - 28
     - 19
     - 8, 12, 103

Top mutant 14, bank gates held open
-----------------------------------

::

    survivor 14 (all): rtl/iso_engine.sv:236: u_sequencer.bank_gate_enable stuck at 1 in
    'bank_gate_enable || bank_gate_force', in the logic of bank_enable

With the enable stuck at 1 all six bank clocks run in every cycle. Between accesses the command
register's leaf gate is shut, the macros see ``A_MEN`` and ``A_BIST_MEN`` low and the read
register's leaf gate is shut, so the extra edges load nothing. The memory-test flops on the bank
clock hold constants outside BIST mode, and in BIST mode the gates are forced open anyway. No
output changes. What the mutant breaks is the idle behaviour of the specification's clocking
section, where with no events arriving only the root, the gates, the sequencer, the synchronisers
and the register port toggle. That is how idle power is held to 15% of full load.

The bench cannot observe an internal clock. The sign-off keeps the bench at the ports of ``dut``,
and the mutant runs simulate a flattened netlist in which a hierarchical probe would not even
resolve. The mutant therefore stays a survivor of the function checks. The check that measures
what it costs is the idle power check on the final layout (``make idle-power``), which has not
been run on a netlist with this mutant.

We now catch the mutant with a check of our own, ``make clock-gating`` (``tests/clock_gating``).
It runs the engine in Icarus through nine workload events and three idle stretches (after reset,
after the traffic and at the end), with junk on the idle tower bus and STATUS reads on the register
port. One event has gaps between its row halves and the next one follows it at once. Hierarchical
probes watch 31 gated clocks, which are the six bank clocks, the six tile clocks, the merge clock
and the leaf clocks of the row halves, the bank command and read registers and the merge stages.
Each clock must rise at every edge for which the specification's clocking and latency tables open
its gate, and no clock may rise in idle. An idle stretch starts at the edge after the last such
window, or at the fourth edge after ``rst_n`` rises. ``make clock-gating-fails`` writes a copy of
the RTL with the mutant's change (``tests/cases/make_rtl_mutant.py --mutant bank_gate_14``) and
passes only when the check fails on that copy with exactly the six bank clocks running in idle.
Both targets are steps of ``make ci``. Run clock-gating-1 on commit 2c88a43 gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Needed edges missed
     - Idle edges with a clock edge
     - Result
     - Run time
   * - design
     - 0 of 6,933
     - 0 of 2,400
     - PASS
     - 1.6 s
   * - mutant 14
     - 0 of 6,933
     - 2,400 of 2,400 on each bank clock, none on the other 25 clocks
     - FAIL, 14,400 errors
     - 2.2 s

::

    ERROR edge 12: bank_clk[0] ran while the engine is idle
    bank_clk[0]            missed 0 of 397 needed edges, ran at 2400 of 2400 idle edges

The mutant still survives the sign-off bench, and it will keep doing so. That bench stays at the
ports of ``dut``, where the mutant changes nothing, so the sign-off's mutant check goes on listing
it as a survivor and only our own check catches it.

Top mutant 106, tile 5 keeps its event open
-------------------------------------------

::

    survivor 106 (control): rtl/tile_control.sv:54: 'row_index_next != 5'd19' stuck at 1 in
    'if (row_accept) begin', in the logic of u_tile_5.u_control.event_open

The mutated tile accepts a row without ``row_first`` after row 19, which the tile interface says
must be ignored. The top never sends such a row. At six lanes every fetched row goes to the tiles,
in the order of the fetches. The reader fetches a slot's rows from row 0 upwards and moves to row
0 of the next slot after row 19, or when it skips a dropped event. The row after a row 19 is
therefore always a row 0 with ``row_first``, which restarts the real and the mutated tile alike,
and ``rst_n`` clears the tiles and the sequencer together. The top's outputs are the same for
every input sequence, so no top-level bench can catch this mutant.

The rule belongs to the tile, and the tile's sign-off now runs a tile-level bench as well
(``tests/tile/tile_tb.sv``, an extra bench in ``signoff/iso_tile.toml``). It replays the
committed case ``tests/cases/tile_rows``, which ``tests/tile/run_tile_test.py --write-case`` writes
from the reference model. The case checks 26 kept lists in 2,522 cycles. It also holds a
partial event cut off by a reset and another cut off by a new ``row_first``, three resets, a stray
row, settings that change away from row 4, and at the end one and then 40 rows without
``row_first`` after an event's row 19. With the same change made in a copy of the tile RTL the
bench fails::

    ERROR edge 2436: best_valid, event 25 due at edge 2514
    ERROR edge 2514: best_valid with no event due
    BENCH FAIL

The 40 late rows take the mutated row count from 20 through 31 and 0 round to 19 again, which
gives a ``best_valid`` that no event asked for. The tile unit test fails on the same copy in the
same way. The unit test also fails when a committed case file differs from what the generator
writes, which was seen once with an edited count file.

Tile mutants 8, 12 and 103
--------------------------

::

    survivor 8 (all): rtl/tile_kept_list.sv:51: u_kept_list.candidate[26] stuck at 1 in
    '~candidate[i][7:4]', in the logic of u_kept_list.key (Yosys's $not, pin A, bit 1 of 4)
    survivor 12 (all): rtl/tile_control.sv:110: u_control.phase_token[1] stuck at 0 in
    '|phase_token', in the logic of u_control.window_eta (Yosys's $reduce_or, pin A, bit 1 of 2)
    survivor 103 (control): rtl/tile_column.sv:58: u_control.row_loaded inverted as the
    condition of 'if (row_loaded) begin', in the logic of g_column[13].u_column.sum_core

All three are equivalent at the tile's ports for every input that keeps the tile interface's rule
of rows at least 12/``SEED_LANES`` cycles apart. The sign-off's proof allows any input, and
rows on consecutive cycles do make 12 and 103 visible, which is why it leaves them open.

**Mutant 8.** Bit 26 of the candidates is bit 1 of the eta of kept entry 1, so only that entry's
sort key changes, and its eta can look worse by 2 at most. Kept entries keep their order by
construction, so the key matters only against the new slot entries. The outcome can change only
when the slot entry has the same core ET and phi as kept entry 1, and an eta equal to it or one
higher. The cases are:

* Both are seeds. Every insertion of an event follows the clear at row 4, so both come from the
  same event. The same eta and phi would be the same position, which is evaluated once. Eta one
  apart at the same phi would be two seeds stacked in eta, which the local-maximum rule excludes,
  because the lower one must be greater than the upper one and the upper one at least the lower.
* Kept entry 1 is empty. An empty slot entry then sorts ahead of it, but both are all zeros. The
  counts of the non-empty entries do not change, so only zeros move.
* One of them is a seed and the other is empty. The core ET decides as before.

The kept list and the ``best_`` outputs are therefore the same.

**Mutant 12.** At six lanes ``window_eta`` is loaded from ``sums_eta`` in phase 0 and again in
phase 1, and the mutant drops the second load. ``sums_eta`` changes only at an edge with
``row_loaded``, and ``row_loaded`` in the phase 0 cycle would need accepted rows on two
consecutive cycles. With rows at least two cycles apart the second load takes the value of the
first.

**Mutant 103.** Column 13's core sum is read only by column 7, which takes it at the phase shift,
since column 13 lies beyond every lane pair's window at six lanes. The mutated register loads
``core_next`` at every edge without ``row_loaded`` and holds at the edge with it. The row history
changes only at ``row_loaded`` edges, and with rows at least two cycles apart the edge before a
``row_loaded`` edge has ``row_loaded`` low. The mutated register then already holds the sum that
the real one loads, and both give column 7 the same value at the shift. Between rows the mutated
register follows the new history, but nothing reads it then.

Each of the three changes, made in a copy of the tile RTL, passes the tile unit test at six lanes
with seeds 1 and 2 (545 and 526 events) and the tile's new sign-off bench.

March C- cut short
------------------

::

    rtl/bist_sequencer.sv:116
    real:    end else if (element == 3'd5) begin
    mutant:  end else if (!(element == 3'd5)) begin

This mutant is not among the sign-off's drawn mutants. With it the
sequencer goes to its idle tail at the end of the first element, up(w0), instead of the sixth. The
command is then done about 69 ``clk`` cycles after it starts instead of 645, and no read is ever
compared. On clean macros both versions leave the background pattern in every word and BIST_FAIL
at 0, so the only difference at the ports is how long STATUS shows ``bist_busy``. The testbench
used to wait for ``bist_done`` and then read BIST_FAIL, and every CI step passed on the mutant.

regport_bist now times the first March C- from the rise of ``reg_req`` on the BIST_COMMAND write.
The March takes 640 accesses and five idle cycles, and it can only start after that request has
crossed the synchroniser. A STATUS read requested 600 cycles after ``reg_req`` is sampled well
inside the accesses and must show busy and not done. The read that first shows done cannot be
acknowledged sooner than 645 cycles after ``reg_req`` (4605.3 ns at 7.14 ns). That bound holds
for any synchroniser delay, and the busy read leaves about 40 cycles for its request to cross, so
neither check can fail on the real RTL. The testbench prints the time it measures, which on the
real RTL was::

    March C-: done seen 4975.0 ns (696.8 clk cycles) after the command's reg_req rose (at least 4605.3 ns)

The 52 cycles over 645 are the start behind the synchroniser, the interval between STATUS reads
and the acknowledge of the last one.

``make bist-march-fails`` writes a copy of the RTL with the change
(``tests/cases/make_rtl_mutant.py --mutant bist_march_end``) and a design description whose files
point at the copy and whose bench runs only regport_bist. It runs
``signoff run --only design,bench`` on it and passes only when that run fails with the length
message and no other error. It is a step of ``make ci`` after ``clock-gating-fails``. The same
script now writes mutant 14 for ``make clock-gating-fails``, which still passes. Run bist-march-1,
on commit 693b11c with the new check in the bench, gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Command
     - Result
     - Run time
   * - design
     - ``signoff run ... --only lock,design,bench -j 4``
     - PASS, 10 of 10 bench runs
     - 2 min 26 s
   * - mutant bist_march_end, testbench of 693b11c
     - ``signoff run ... --only design,bench``, regport_bist alone
     - PASS, so ``make bist-march-fails`` would fail
     - 2 min 29 s
   * - mutant bist_march_end
     - ``make bist-march-fails``
     - regport_bist FAIL with 2 errors, so the target passes
     - 2 min 19 s
   * - mutant 14
     - ``make clock-gating-fails``
     - gating check FAIL on the six bank clocks, so the target passes
     - 1.9 s

::

    ERROR at 25741.200 ns: March C-: STATUS 000d at 4300.0 ns after the command's reg_req, busy expected until at least 4605.3 ns
    ERROR at 25741.200 ns: March C-: done seen 4425.0 ns after the command's reg_req rose, before 645 clk cycles (4605.3 ns)

Most of each bench step's time is the Verilator build. The new check runs on gates in the
sign-off's gate simulation: on top-route-24 ``regport_bist`` passed on both the synthesised and
the routed netlist. The mutant itself was not run on gates.

Run time
--------

The top's inputs did not change. The tile's extra bench adds one Verilator build to the coverage
and mutant checks, which runs beside the build of the top's bench and ends within seconds of it,
and about 0.02 s to each mutant run. The tile's function checks took 6 min 1 s in mutants-1 and
7 min 13 s in mutants-2, and the top's took 9 min 14 s and 8 min 7 s with the same inputs, on a
machine shared with other jobs. The differences come from that load. Mutants-3 took 10 min 32 s
at 4 threads.

Left open
---------

Top mutant 14 stays a survivor of the sign-off, because its only effect is clock activity inside
the engine and the function checks cannot see it. ``make clock-gating`` catches it in RTL
simulation. Idle power of a netlist with the bank gates held open has not been measured.
