Mutants on the top level
========================

The sign-off command's mutant check on ``ncs_top`` draws 30 mutants over
all modules and 20 more in control logic. The first run caught 22 of 30
(73%, against 85%) and 17 of 20.

Survivors that a better test now catches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - New test
   * - Walker lookup, open set after a record end names node 59
     - An all-absent record right after a normal one closes a group that
       is not open, so its nulls get the group's def level
     - Case ``full_schema`` (64 nodes) in run ``latency``
   * - Walker null ancestors, leaf test inverted
     - A null of a group's missing leaf takes a wrong def level
     - Case ``full_schema``
   * - Commit tracker, second latency timer busy bit inverted
     - ``COMMIT_LATENCY`` reads too low for back-to-back records
     - Record pairs in run ``latency``, checked against a lower bound
   * - Reset synchronizer, ``reg_clk`` copy of the core reset stuck high
     - ``reg_ack`` can rise while the core is in reset
     - Core reset at every ``clk`` cycle across a register transfer in run
       ``both_resets``

The second run caught 26 of 30 (86.7%) and 17 of 20 (85%), and the check
passed in 665 s with six cores.

Survivors that remain, listed as weaknesses of the testbench:

- Register front end, ``request_level`` stuck at 0 in the start
  condition. A start during a request only captures address and data
  again, which the specification makes the requester hold stable, so we
  found no legal requester that sees it.
- Lane column, level word deadline one cycle early. The word is written at
  slack 1 instead of 0, inside the commit's fixed delay, so no port or
  register changes.
- Lane column, pace counter bit. A column is taken as slow sooner, which
  only moves when it holds the emit bus. A ``wide_list`` variant on that
  column with its rate held to the specification's bound may show it and
  has not been tried.
- Idle monitor, quiet-cycle count. The flush leaves after one quiet cycle
  instead of five. The run ``random_2`` flushes while a record is open and
  did not show it.
- Control survivors: the page assembler's ``lp_valid`` stuck at 1 in one
  word's enable, the walker loop's ``emit_null`` stuck at 1 in its output
  valid, and a constant bit of the lane's pace increment.

After the RTL freeze
--------------------

The freeze's RTL changes (commit tracker, reset bypass, scan joins) moved
the top's draw, and CI found 24 of 30 caught (80%, against 85%). New checks
in the runs ``latency`` and ``core_reset`` (groups of four records under the
latency bounds, a dense stream under a pending flush, a core reset at every
``reg_clk`` cycle of a register transfer in test mode) caught three more,
each seen to fail on a broken copy of the RTL first. The top's whole
sign-off then caught 27 of 30 and 17 of 20; the lane and walker verdicts did
not change (26 of 30 each, 14 and 19 of 20).

Three of the top's draw still survive:

- ``ncs_reg_front.sv``, ``request_level`` stuck at 0 in the start condition.
  The front end may then take the held address and data again while a
  request is pending; the handshake rules hold those pins stable then, so no
  legal requester sees it.
- ``ncs_lane_column.sv``, the level word deadline. It moves only the cycle in
  which a partial level word holding a null is written, inside the commit's
  fixed delay, so no port or register changes.
- ``ncs_lane_column.sv``, the entry pace. It changes back-pressure timing
  alone, and the ``wide_list`` and ``workload`` rates are the same with it.

After the lane's page redesign
------------------------------

The redesign (striped value pages, the read-ahead reader, input hold without
the pace count) moved the top's draw again. We ran the check on the RTL of
commit 0977c42 with the bench that first held the rate runs
``wide_columns`` and ``null_columns``, and again on the RTL of commit
99c37a2 after ``null_pairs`` joined the bench and the runs ``deep`` and
``empty`` were merged to make room for it.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - All modules
     - Control logic
   * - Without ``null_pairs``, RTL of 0977c42
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - With ``null_pairs``, RTL of 99c37a2
     - 28 of 30 (93%)
     - 17 of 20 (85%)

The second check took 701 s with four threads. The reader's page queue gave
a new survivor in the first, an inverted bit of the write to ``slot_column``
in lane 2 (``ncs_lane_reader.sv``, bit 12 of 16), which none of the runs
then showed. The run ``null_pairs``, whose records give every pair of
columns a stream of nulls in turn, sends lane 2 page 44 with the wrong
``pg_tid`` column and catches it.

The idle monitor's quiet-cycle count (``ncs_idle_monitor.sv``, bit 2 of
``quiet_cycles + 1`` inverted, so the count reaches five after one quiet
cycle) is caught by the run ``latency``. Its dense stream of one-token
records under a pending flush leaves single quiet cycles between records,
and the early flush closes ``deep_closes`` page 0 after 24 of its 40 entries
(``0000001800000018, expected 0000002800000028``). A count that is too
short but longer than one shows nowhere else. The specification only orders
the flush behind every entry taken before it, and after the last record the
lanes take a flush that comes one quiet cycle late or four cycles early in
the same order, so no legal traffic tells a count of two to four from five.

The pace counter is gone from the lane, and its two mutants with it.

Two survivors in all modules and three in control logic remain. None of
them changes a port or a register under traffic that the specification
allows, for the reasons below.

Register front end start condition
   ``request_level`` stuck at 0 in ``start`` lets the front end capture
   ``reg_we``, ``reg_addr`` and ``reg_wdata`` again at every ``reg_clk`` edge
   while a request is pending and the core has not answered. The level
   itself cannot change, because a start already finds it high and a start
   never meets a finish (one needs the synchronized acknowledge low, the
   other high). The requester must hold the three inputs stable from the
   rise of ``reg_req`` until ``reg_ack`` rises, so the second capture takes
   the same words. The only legal change with ``reg_req`` high is a new
   request raised while ``reg_rst_n`` is low, which can meet a pending
   request in the two ``reg_clk`` edges before the synchronized reset
   reaches the front end. The core takes the words about three ``clk``
   cycles after it sees the level, long before the next ``reg_clk`` edge,
   unless the core is itself in reset. If both resets overlap, the core
   either never sees the abandoned request or takes the new request's words
   in its place. The specification lets an abandoned request be carried out
   or dropped, the new request is carried out afterwards in any case, and
   a register write done twice leaves what one leaves (``ERROR`` and
   ``COMMIT_LATENCY`` clear, and a ``flush`` so soon after a core reset
   finds no open page, because the reset cleared ``enable``), so both
   outcomes read the same at the port.

Lane level word deadline
   ``level_slack[0]`` inverted in ``level_due`` writes a partial level word
   that holds a null at slack 1 instead of 0, one cycle early, and only if
   that write loses to another due write does it wrap round and land two
   cycles late. Neither moves a port or a register. ``RECORDS_COMMITTED``
   and ``COMMIT_LATENCY`` are timed by the top, five edges after the commit
   leaves the emit stage, and never look at lane writes. The word's content
   is the same whenever it is written, and a page close or a flush pushes
   any unwritten word ahead of the reader, so page data cannot change. An
   early write only costs level SRAM cycles: one write per null instead of
   one per two nulls when a column takes a null every second cycle. We
   measured that with ``null_pairs``, where lane 2 column 0 alternates with
   column 1, and the rate stayed at 1.00009 with and without the mutant,
   because two alternating columns with 8-bit levels need at most 0.88 of
   the level SRAM even then. A shape that fills the level SRAM is the one that the specification
   already lets run below one entry per cycle, and there every null writes
   its own word anyway.

Lane reader, flushed column (control, two mutants)
   ``column_pending`` stuck at 0, and ``!column_pending`` stuck at 1 in
   ``value_request``, let the value readers read while a column still holds
   an unwritten word of a flushed page. At the top a flush reaches the lanes
   at least five quiet cycles after the last entry left the emit stage, and
   every partial value word is written within two cycles of its entry, so
   such a column only ever holds a level word. The value reads that the
   gate holds back read words that are already in SRAM, and only the order
   of SRAM cycles changes. They could only show where a flush reaches a
   lane sooner after an entry, which the top never lets happen.

Walker loop, ``emit_null`` stuck at 1 in ``out_valid`` (control)
   Unchanged from the earlier records and not examined again here.

The whole sign-off run of ``ncs_top`` on commit 8eeb5a1, with the bench's
flat cases, caught 28 of 30 (93.3%) and 17 of 20 (85%). Its survivors are
the five argued above: the register front end's start condition, the lane's
level word deadline, the two flushed-column guards of the lane reader, and
the walker loop's ``emit_null`` in ``out_valid``.

Lane and walker after the page redesign
---------------------------------------

``signoff run signoff/ncs_lane.toml --only coverage,mutants`` on commit
059bcc1 caught 23 of 30 mutants (76.7%, at least 85) and 13 of 20 control
mutants (65%, at least 70), so the lane's mutant check failed and stood in
``signoff/pending``. The same check on commit 50d62ba, whose RTL and bench
are those of 059bcc1, gave the same 14 survivors in 851 s with three threads.

The walker's mutant check passed on the same commit, 26 of 30 (86.7%) and
19 of 20 (95%).

New checks
~~~~~~~~~~

None of the cases from the model fills a page past 1023 entries, and none
holds the page output long enough for a column to reach the edge of its hold
rules, so the run ``flat`` now ends with five flat cases that the testbench
builds itself. Every leaf is required and sits right under the root, so all
levels are 0 and the expected pages follow from the entry counts and the
values alone. Each case runs on lane 0 after a core reset, and the page
output is held low for 600 cycles where the table says so.

.. list-table::
   :header-rows: 1

   * - Case
     - Records and columns
     - Output
     - Mutant it catches
   * - ``long_column``
     - 1500 one-bit entries in column 0, no levels, one page
     - Always ready
     - ``ncs_lane_reader.sv`` line 276, bit 10 of ``page_entries`` stuck at 0
       on its way past a later column (header word 0 reads 0x1DC entries
       instead of 0x5DC)
   * - ``held_behind_column``
     - 32-bit column 0 and 64-bit column 5, 140 records
     - Held from record 60
     - ``ncs_lane_column.sv`` line 453, the value term of
       ``close_within_four`` stuck at 0 in column 5. Column 5 closes its third
       page while the reader waits in column 0's page, its fourth page starts
       in the bank of the unsent second page, and that page leaves with the
       minimum and maximum of the fourth page's first values
   * - ``held_refill``
     - 8-bit column 2 with 4 bits of levels (160 entries a page), 700 records
     - Held from the start, let go for one page, held again
     - ``ncs_lane_column.sv`` line 454, ``level_bits[2]`` stuck at 0 in
       ``close_within_five`` of column 2. The third page closes in the bank
       that the reader is still in, the bank counts as free once the first
       page is sent, and the fifth page overwrites the minimum and maximum of
       the unsent third page
   * - ``held_flush``
     - The same column, 420 records, flush written while held
     - Held through the flush
     - ``ncs_lane.sv`` line 278, reset of ``flush_waiting`` stuck at 1. The
       flush finds the third page open in a busy bank, is dropped instead of
       waiting, and ``STATUS`` never reads idle
   * - ``busy_side``
     - Two 8-bit columns of one parity and a 64-bit column, 252 records
     - Ready in 60% of the cycles
     - None of the survivors; kept for the reader shape of the drain bound

Each case was first run on the mutated lane with the mutant on and seen to
fail, and passes on the lane as written. The run ``flat`` grew from 17 us to
34 us of simulated time, about one second in Verilator. The check on commit
ea21cc6 took 690 s with three threads and passed both bars, with nothing
to spare on either:

.. code-block:: text

   PASS  mutants  all: 86.667 % (at least 85), 26 of 30 caught
                  control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - All modules
     - Control logic
   * - Before, commit 50d62ba
     - 23 of 30 (76.7%)
     - 13 of 20 (65%)
   * - With the flat cases, commit ea21cc6
     - 26 of 30 (86.7%)
     - 14 of 20 (70%)

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

None of the survivors below changes a page, a register or the timing of a
port that the specification fixes, for the reasons given.

Value reader 0 done in the sender's page (``ncs_lane_reader.sv`` line 471, ``side_done[0]`` stuck at 0)
   In the cycle in which reader 0 holds the sender's page with nothing left
   to read in its SRAM, its passed mark is its word index instead of all
   ones. That index is already at or past the page's last word, so the only
   effect is that a column refilling that bank may be held one cycle longer.
   The specification gives the entry rate, not the cycle in which
   ``rec_tready`` falls, and the pages are unchanged.

Value reader 1 done in the sender's page (``ncs_lane_reader.sv`` line 471, ``side_done[1]`` stuck at 1)
   Reader 1 counts as past every word once it has loaded the sender's page,
   so a refilling column is held back by reader 0 alone. It could overwrite
   a word of SRAM 1 only while reader 1 trails reader 0 by more than five
   words inside one page and the column writes into that gap. The case
   ``busy_side`` keeps SRAM 1 nearly always busy beside a 64-bit column and
   did not show it. We found no stream that does, and this stays a weakness
   of the bench, not a proven equivalence.

Level write queue slack (``ncs_lane_write_port.sv`` line 111, grant term inverted) and value queue slack (line 112, ``slot_slack[0]`` stuck at 0, control)
   A queued job's slack then never reaches 0, or wraps from 1 to 3, so the
   job is written in slot order instead of deadline order. The port serves
   queued words ahead of reads either way and each write takes one cycle, so
   the same cycles are busy and every word is in SRAM before the reader can
   ask for it. Only the edge of a word's write moves, which the committed
   count does not see, because the top times it five edges after the commit
   leaves the emit stage.

Value reader page length (``ncs_lane_reader.sv`` line 192, a constant bit of ``side_words``)
   The constant is the value loaded when the slot's column matches none of
   the six columns. A slot is written at its page's close with a column
   below six before either reader can load it, so the constant is never
   taken. The proof needs that invariant on ``slot_column`` and did not
   finish within its minute.

Level word deadline of columns 1 and 2 (``ncs_lane_column.sv`` line 290, ``level_slack[0]`` and ``level_urgent`` inverted, control)
   A partial level word that holds a null then never comes due and is
   written when it completes or at the page close, as a word without a null
   is. Its contents at that write are those it would have had, and the
   committed count is timed by the top, so no port or register changes. The
   same argument covers the deadline survivor of the top's record above.

Flush-read guard (``ncs_lane_reader.sv`` lines 145 and 146, the column match of ``column_pending`` stuck at 0 and inverted, control)
   Unchanged from the argument under "After the lane's page redesign". A
   flush reaches a lane at least five quiet cycles after its last entry, so
   the only unwritten word a flushed column can hold is a level word, and
   the value reads that the guard delays or no longer delays read words that
   are already in SRAM.

Page start marker (``ncs_lane_reader.sv`` line 435, ``lp_first`` stuck at 0, control)
   The top's page assembler reads ``lp_first`` only in its assertions, so no
   port of the block depends on it.

Not tried: a check of the cycle in which ``rec_tready`` falls, which the
specification does not fix, so the first survivor has no test that can be
written from it.

Revision B lane
---------------

The sign-off run of ``signoff/ncs_lane_revb.toml`` caught 24 of 30 mutants
(80%, at least 85) and 11 of 20 control mutants (55%, at least 70). The
bench runs on lane 0 of the top, so a mutant in the lane is seen only
through cases that use lane 0.

The flat cases of the run ``flat`` run in revision B with version-2 pages,
on lane 0, but two of them no longer reach the edge that they were written
for. Levels that are all 0 make one run, so the 8-bit column of
``held_refill`` and ``held_flush`` closes a page every 336 entries on its
values, where the first stepping closed one every 160 on its level region.
``held_flush`` with 420 records then made only two pages, and its flush
never met a busy bank. Holding the output from the start does not help
either, because a page cannot close while the other bank waits unread, so
the input stops after about 600 records.

Changes to the bench
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Records and columns
     - Output
     - Mutant it catches
   * - ``held_flush``
     - 8-bit column 2 with 4 bits of levels, 680 records, flush written
       while held
     - Held from the start, then ready in 1% of the cycles until the input
       is done, then held through the flush
     - ``ncs_lane.sv`` line 306, reset of ``flush_waiting`` stuck at 1. The
       third page opens in the first page's bank while the reader is still
       in it, the flush is dropped instead of waiting, and ``STATUS`` never
       reads idle
   * - ``long_run``
     - 2700 one-bit entries in column 0 with 2 bits of levels, one run of
       2688 entries in the first page
     - Always ready
     - None. It checks a run count past 2047, see below

``held_flush`` was run on the lane with the mutant written in by hand and
failed with ``STATUS never idle`` and two of three pages sent. It passes on
the lane as written.

The mutant check with the new bench took 954 s with three threads and still
fails both bars:

.. code-block:: text

   FAIL  mutants  all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
                  control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - Before
     - 24 of 30 (80%)
     - 11 of 20 (55%)
   * - With ``held_flush`` at 1% ready and ``long_run``
     - 24 of 30 (80%)
     - 12 of 20 (60%)

Every revision-B bench run still passes (15 of 15 items). The check stays
open in ``signoff/pending``.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

Run count bit 11 (``ncs_lane.sv`` line 201, bit 11 of ``entry_run_count`` stuck at 0)
   The open run's count field is updated by flipping the bits in which
   ``count`` and ``count + 1`` differ. Bit 11 changes those bits only when
   bits 10 to 0 are all 1 and bit 11 is 1, that is at a count of 4095, and a
   run never grows past 4095 because the page closes there. The stored count
   loses bit 11, but it feeds only this same increment. The mutant is
   equivalent, and ``long_run``, whose run passes 2048, was seen to pass with
   it.

Run-slot close of column 2 (``ncs_lane_column.sv`` line 497, ``level_bits[2]`` stuck at 0 in ``close_within_five``)
   In the first stepping ``held_refill`` caught this mutant through pages
   that closed on their level region. With one run per page the run-slot
   term is never the one that closes, so the case no longer reaches it. A
   catch needs a page of column 2 with at least 4 level bits that closes on
   its 40 run slots while it refills a bank that the reader has not left.
   That needs changing levels, which the flat cases cannot make because all
   their leaves are required. A burst-ready pass of ``random_2`` (4 level
   bits in lane 0 column 2) did not fail with the mutant either. The case
   ``run_refill`` below now catches it.

The other survivors are those of the base lane, with the same arguments as
above, at the line numbers of the patched RTL: value readers done in the
sender's page, the reader's page length constant, the write port slack, the level word deadline of
columns 1 and 2, the flush-read guard and ``lp_first``.

Two run-rule cases, and lane port checks that the sign-off forbids
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writes two more cases for the run rules, which ``run_rules`` runs
after the other four:

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Mutant it was written for
   * - ``run_refill``
     - 16 records of lists of two in a list of 20, 32-bit values in lane 0
       column 2 with 2 + 2 level bits, so every entry starts a run and each
       record is one page that closes on its 40 run slots; output at 5%
       ready
     - Run-slot close of column 2. The third page closes in the bank that
       the reader is still in, and page 4 leaves with words 20 to 25 of
       another page
   * - ``run_null_columns``
     - The ``null_columns`` shape on lane 0, 3,388 nulls over four columns;
       ``null_rates`` also runs it first
     - Level write queue slack (see below)

``run_refill`` was seen to fail on a copy of the revision-B RTL with
``level_bits[2]`` of column 2 held at 0 in ``close_within_five`` (page 4
words 20 to 25 differ) and passes on the RTL as written.

Three more survivors broke no page, but each broke a rule that the plan
sets at the lane's ports or at its level SRAM: the level word deadline, the
level write queue's slack and ``lp_first``. Commit 7456f7e bound two
checkers into every lane and its level SRAM: ``lp_first`` on the first beat
of every page and no other, and a write into a null's column level region at
an edge from T+2 to T+4 after the null is taken at T. Each failed on a copy
of the RTL with the fault written in by hand (``level_urgent`` of column 2
and bit 0 of ``level_slack`` of column 1 inverted, ``lp_first`` held at 0,
the level queue's slack counted down only when granted), and with them
``signoff run signoff/ncs_lane_revb.toml --only mutants -j 4`` caught 25 of 30
and 16 of 20. The whole run of ``make signoff`` at a949cec then failed the
design check on them: the sign-off's bench must not reach inside the design,
and a ``bind`` into ``ncs_lane`` or the SRAM does (``bench/inside``). Commit
193384b took them out; their figures do not stand. A bench that checks the
lane's ports would have to drive the lane as its own design, with its SRAM
writes out of its reach, and none was written.

The queue mutant of all modules (``ncs_lane_write_port.sv`` line 128,
``!slot_grant[j]`` inverted) survived even with the checkers. The command
changes only slot 0 of lane 0's level queue, so that job's slack no longer
counts down and it is written only in a cycle with no due write. The copy
written by hand changed every slot, and ``run_null_columns`` caught that one
through the checker, but a copy that changes slot 0 alone passed
``run_null_columns``, ``run_rules`` and ``null_runs`` (the last failing only
on its known rate, 0.760). The lowest queued slot is written first in any
cycle without a due write, and slot 0 is the lowest, so its job is late only
when due writes of other words fill every cycle of its slack. We found no
case that makes that happen, and made no proof that none can.

The figures of the bench that stands, from the whole run of
``ncs_lane_revb`` in ``make signoff-revb`` at commit 193384b, are in
``release_1_0.rst``.

Lane testbench
--------------

Both lane configurations now take the lane testbench of the plan
(Verification, Lane testbench), in which ``ncs_lane`` is the design and the
testbench drives its ports from the model's lane vectors. The draw of each
configuration is the same as before, because the RTL did not change. The
runs were made with ``signoff run signoff/ncs_lane.toml --only
design,bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``ncs_lane``, all modules
     - ``ncs_lane``, control logic
     - ``ncs_lane_revb``, all modules
     - ``ncs_lane_revb``, control logic
   * - Top testbench, last records above
     - 26 of 30
     - 14 of 20
     - 25 of 30
     - 12 of 20
   * - Lane testbench, first version (commit 914f582)
     - 23 of 30
     - 14 of 20
     -
     -
   * - With ``refill``, the drain-bound ceiling and ``bit_pages`` (60d6c86)
     - 25 of 30
     - 17 of 20
     -
     -
   * - With ``level_pages`` and ``bit_pages`` on column 0 (a1c64da)
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 23 of 30 (76.7%)
     - 13 of 20 (65%)
   * - With the second stepping's drain ceiling and ``run_close_ahead``
       (``build/so_lane_1``, ``build/so_revb_1``)
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 23 of 30 (76.7%)
     - 15 of 20 (75%)

On ``ncs_lane`` the twelve runs also reach every line and branch of the lane
and take 7.1 s of simulation, and both bars pass
(``build/so_lane_8``). Every survivor of the first lane run was answered by
a test, first on a copy of the lane with the mutant written in by hand:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - Value term of ``close_within_four`` stuck at 0 in column 5
     - ``single_beat`` lane 3 in run ``refill``: column 5 starts page 3
       before page 1 has sent its header
   * - ``side_done[1]`` stuck at 1 in the reader's passed mark
     - ``single_beat`` lane 3 at slow page ready: page 0 beat 22 differs
   * - Bit 10 of ``page_entries`` stuck at 0 past a later column
     - ``bit_pages``, whose column 0 closes a page of 1,312 entries
   * - ``level_bits[2]`` stuck at 0 in ``close_within_five`` of column 2
     - ``level_pages`` with page ready held, let go for one page and held
       again: column 2 closes page 15 before page 13 is sent
   * - Reset of ``flush_waiting`` stuck at 1 (control)
     - Run ``random``: a flush behind held pages is dropped and the run
       stops on its watchdog
   * - ``level_slack[0]`` of column 1 and ``level_urgent`` of column 2
       inverted (control)
     - Run ``null_columns``: without each null's write-through the lane
       takes 1.000 entries per cycle, over the drain bound of 8 / 9

Survivors that remain on the base lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane testbench sees every port of the lane, and none of the six changes
one under traffic that the plan allows.

Level queue slack (``ncs_lane_write_port.sv`` line 111, ``!slot_grant[j]`` inverted) and value queue slack (line 112, ``slot_slack[0]`` stuck at 0, control)
   The mutant changes the cycle in which a queued word is written and
   nothing else. The slack of a queued job then stops counting down or wraps
   from 1 to 3, so the job never comes due and is written in slot order
   instead of deadline order. Each port still serves a due pack word first,
   then any queued word, then a closed word, and the reader only in a cycle
   with none of these, so the port is busy in the same cycles, the queue
   holds as many words in each cycle and a push never finds it full where it
   did not. A read is granted only when no write waits on its port, so every
   read returns what it returned before, and ``lp_data`` is unchanged. The
   hold rules look at pack registers, banks and the reader, not at the
   queue, so ``em_ready`` is unchanged, and so are ``lp_idle``,
   ``cfg_rdata`` and the commit count, which counts ``em_commit`` pulses.
   What moves is the edge at which a word reaches SRAM, which only the
   top's committed-record count relies on, and no lane port shows it.

Reader page length constant (``ncs_lane_reader.sv`` line 192)
   The constant is taken only for a slot whose column matches none of the
   six. A slot is written at its page's close with the column that closed
   it, before either reader can load it, so the constant is never taken.

Reader 0 done in the sender's page (line 471, ``side_done[0]`` stuck at 0)
   Its passed mark is then its word index, which is already at or past the
   page's last word, for the one cycle before the reader moves on, so a
   refilling column can be held one cycle longer. The rate runs did not
   move.

Flush-read guard (lines 145 and 146, the column match of ``column_pending`` stuck at 0 and inverted, control)
   A flushed page's unwritten value word is written within two cycles of
   its entry. The testbench lets a flush follow the last entry in the next
   cycle, where the top waits at least five, but in none of the runs did a
   reader ask for such a word within those two cycles. We found no stream
   that shows these mutants and made no proof, so they stay weaknesses of
   the testbench.

Revision B
~~~~~~~~~~

On ``ncs_lane_revb`` the lane testbench with ``+version=2`` runs every
second-stepping case of ``tests/cases/v2``. At a1c64da it caught 23 of 30
and 13 of 20 (``build/so_lane_revb_2``), against 26 and 14. Coverage passes.
The survivors were the base lane's six at the patched line numbers, the run
count's bit 11, four terms of the version-2 slots and the level queue's
spill slack (two control mutants).

Two control survivors, the level word deadline of columns 1 and 2
(``ncs_lane_column.sv`` line 336, ``level_slack[0]`` of column 1 and
``level_urgent`` of column 2 inverted), were caught on the base lane by the
drain ceiling of ``null_columns``, which the second stepping did not check.
The run now holds it to ``e / (e + 1)`` in both steppings, with ``e`` the
entries of a closed level word: 8 in the first stepping and, from the
model's pages of lane 3, 116,000 entries in 4,144 run words, so 28 in the
second. A lane whose nulls skip their write-through has left out writes that
the commit counts on.

.. list-table::
   :header-rows: 1

   * - Lane
     - ``null_columns`` lane 3, entries per cycle
     - Result
   * - As written
     - 0.95921
     - Passes, under 28 / 29 + 0.002 = 0.9675
   * - ``level_slack[0]`` of column 1 inverted, by hand
     - 1.00000
     - Fails, over the drain bound
   * - ``level_urgent`` of column 2 inverted, by hand
     - 1.00000
     - Fails, over the drain bound

Each mutant was written into a copy of the patched lane and selected by a
plusarg, and the copy with none selected passes the run.

``signoff run signoff/ncs_lane_revb.toml --only design,bench,coverage,mutants
-j 4`` then passed design, bench (15 of 15, 8.8 s of simulation) and
coverage, and the mutant check caught both in its own draw:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 535 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   95,control,caught,"test=null_columns,seed=9,version=2",...ncs_lane_column.sv:336: g_column[1].u_column.level_slack[0] inverted
   103,control,caught,"test=null_columns,seed=9,version=2",...ncs_lane_column.sv:336: g_column[2].u_column.level_urgent inverted

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - Lane testbench at a1c64da (``build/so_lane_revb_2``)
     - 23 of 30 (76.7%)
     - 13 of 20 (65%)
   * - With the drain ceiling and ``run_close_ahead`` (``build/so_revb_1``)
     - 23 of 30 (76.7%)
     - 15 of 20 (75%)

The control bar now passes. The bar over all modules stays open, because
each of its seven survivors is either equivalent or moves only the cycle of
an SRAM write or of ``em_ready``, as argued below, so no test at the lane's
ports can catch it.

The new case ``run_close_ahead`` (``tests/cases/v2``) drives column 0.2 with
4 bits of levels in runs of two, so that the last run word of each page
starts with a run of one, its run slots grow at bits 5, 22 and 39 and the
entry slot at bit 56 closes the page. That is the largest move of the open
slot that a page can make before it closes, six entries from a slot end of
bit 10, where ``close_within_five`` holds the lane and
``close_within_four`` does not yet. The run ``refill`` sends it at 5% page
ready, so the column refills the bank of a page that is still being sent.
It passes on the lane as written and did not catch the look-ahead survivor,
for the reason given below. With ``+sender_delay=3`` it fails the copy with
``level_bits[2]`` of column 2 stuck at 0 (column 2 closes page 2 before
page 0 is sent, at 1% and 5% ready) and passes on the lane as written.

Survivors that remain on revision B
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

None of the survivors below changes a page, a register or a port that the
testbench can check, under traffic that the plan allows.

Run count bit 11 (``ncs_lane.sv`` line 204, bit 11 of ``entry_run_count`` stuck at 0 in the column select)
   The open slot's count is updated by flipping the bits in which ``x`` and
   ``x + 1`` differ, and those are bit 0 up to the lowest zero bit of
   ``x``. Clearing bit 11 leaves that mask as it is for every 12-bit
   ``x``: when bits 10 to 0 are not all ones the mask ends below bit 11,
   and when they are, both masks are ``0xFFF``. The stored count then differs in bit 11
   alone, and its low eleven bits stay equal to the true count's, so every
   level word is written with the same bits. The mutant is equivalent for
   every input, and ``run_saturation`` (a run of 4,095) passes with it. The
   command's proof did not settle it.

Slot growth of column 0 (``ncs_lane_column.sv`` line 386, ``level_offset_q[0]`` stuck at 0 in ``run_extendable``)
   The mutant differs only for a slot that starts at bit ``52 - l``, which
   is odd only when ``l`` is odd. Every slot of a word starts at a sum of
   slot widths from bit 0, ``l + 1`` for an entry slot and ``l + 13`` for a
   run slot, and both are even when ``l`` is odd, so a slot never starts at
   an odd bit then. The settings change only while the lane is idle, when
   every column's next slot is at bit 0.

Slot look-ahead of columns 1 and 2 (line 533, ``level_bits[1]`` stuck at 0 in ``reach_limit_five`` of column 1, line 537, ``level_bits[2]`` stuck at 0 in ``close_within_five`` of column 2)
   Under the top's sender a column sees at most four entries after the cycle
   in which it raises ``hold``: the entries sent in cycles ``t - 1`` to
   ``t + 2`` are merged at edges ``t + 1`` to ``t + 4``, and none is sent
   later because ``em_ready`` is low from cycle ``t + 1``. A column whose
   open page is in a busy bank also has its other bank busy, with the page
   closed between them, and the reader is not in that one, so
   ``close_within_four`` holds the lane as well. The level term of
   ``close_within_five`` is therefore one entry of margin beyond the rule
   that protects the page, and the mutants only lower ``em_ready`` later in
   some cycles. For ``reach_limit_five`` the mutated limit is also at least 7
   bits beyond the farthest that six entries can move a slot
   (``3 x 12 + (l + 1) + (2l + 1)`` bits for ``l`` up to 10). The exact cycle
   in which ``em_ready`` falls is not fixed by the specification.
   ``run_close_ahead`` reaches the edge where the five-entry term matters and
   fails the column 2 mutant only with a sender one cycle late, which the
   lane does not have to hold (Verification, Lane testbench).

Level queue slack and spill slack (``ncs_lane_write_port.sv`` line 128, ``!slot_grant[j]`` inverted, line 118, ``spill_slack[1]`` inverted, line 123, bit 1 of the pushed slack stuck at 0, the last two control)
   Each changes the deadline of a queued level word and nothing else. A
   spill without a null is lazy and never comes due. With a null, its slack
   of 1 or 0 becomes 3 or 2, and a pushed job's slack of 2 becomes 0, so
   the job is written a few cycles late, or comes due beside another job
   and one of them is written a cycle or more late. Queued words are written
   ahead of every read, and a pack word that misses its slot is written
   later with the same or newer contents, so every read returns what it
   returned before. Only the edge of a level write moves, which the top's
   committed count does not see (see the base lane above).

The base lane's other survivors keep their arguments above: reader 0 done in
the sender's page (line 489), the reader's page length constant (line
193) and the flush-read guard (lines 146 and 147, control).

With the seven-word level write queue and the level word bursts in the
``null_columns`` run (``signoff run signoff/ncs_lane_revb.toml --only
mutants`` at 3062f5a), the lane catches 23 of 30 and 15 of 20 again. The
survivors are those above: reader 0 done (line 489), the slot look-ahead of
columns 1 and 2 (lines 533 and 537), slot growth of column 0 (line 386),
run count bit 11, the reader's page length constant (line 193), the level
queue's slack (line 128), and among the control mutants the spill and push
slack (lines 118 and 123), the flush-read guard (lines 146 and 147) and the
slack decrement of value port 0 (line 129, stuck at 0 in ``slot_slack[j] -
2'd1``). The last changes only when a queued value word comes due, as the
level slack mutants do, so it too moves only the edge of a write.

The largest commit latency
--------------------------

A one-line fault of the commit tracker passed every run of CI at 2b934b9:
``&&`` made ``||`` in the condition that raises ``latency_max``
(``rtl/top/ncs_commit_tracker.sv`` line 135). A sample is zero whenever it is
not valid, so the fault only lets every valid sample replace the register,
which then shows the latest latency instead of the largest. Every earlier
check read ``COMMIT_LATENCY`` after a single record, or after a group whose
last record waits longest, and cleared it after each reading, so the latest
latency was always the largest.

The case ``held_latency`` and its part of the run ``latency``
(``latency_held`` in the top testbench) show it. Each group of four
one-beat records starts with a leader of 40 nulls, whose latency is at least
40, and two followers of 20 entries, whose bound under ``latency_in_groups``
is 31, so the register must read the leader's latency after each follower.
A clear and a third follower end the group. The run checks at each follower
that its bound lies under the leader's lowest latency, so a case that cannot
show the fault fails instead of passing.

Runs of ``make sim RUN="+test=latency +seed=9"``, each in a copy of the
repository:

.. list-table::
   :header-rows: 1

   * - RTL and case
     - Result
   * - As committed
     - Passes. The register holds 50 after each leader and its two
       followers, and reads 30 after the clear, in all four groups; the
       revision-B top gives the same (``make sim-revb``)
   * - Line 135 with ``||``
     - Fails 8 times, twice in each group, for example ``held_latency
       record 1: COMMIT_LATENCY 30 without a clear, after 50 for record 0``
   * - Leaders of one empty instance (20 nulls) in the case's generator
     - Fails at every follower, for example ``held_latency record 1: its
       bound 31 does not lie under the leader's lowest latency 20``

The command's mutant check on ``ncs_top`` with this bench (``signoff run
signoff/ncs_top.toml --only lock,design,bench,coverage,mutants -j 6``, on
the tree that became the commit adding the case) caught 28 of 30 and 17 of
20, as before; its draw holds no mutant of line 135.
