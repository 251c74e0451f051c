Rate accounting of the null shapes
==================================

The null shapes of the rate runs came out about 1% under the drain bound in
both revisions, and the rate runs alone could not say why. We traced the
busiest lane and the top's emit stage cycle by cycle over each shape's
window and counted what every cycle did. The loss is three small costs that
repeat at every hold of the lane, and nothing is left unexplained.

Run
---

``make rate-accounting`` with two threads. The probe
(``tb/probe/ncs_rate_probe.sv``) instantiates the unchanged top testbench
and writes one trace line per ``clk`` cycle. It runs ``+test=null_columns
+seed=12`` on revision A, and ``+test=null_rates +seed=12
+cases=tests/cases/v2`` on revision B in ``build/revb``.
``scripts/rate_accounting.py`` reads the trace and the simulator output and
writes ``build/rate_accounting/revision_a.txt`` and ``revision_b.txt``. The
whole target takes about 30 s. Revision A's tables come from commit
3716851. Revision B's come from the testbench with rate windows of about
30,000 entries (runs/bench_time.rst), run after that change; over the
former windows of about 110,000 entries the same causes took the same
cycles at each hold.

The window of each shape is the testbench's own, from the cycle after the
commit of the last record left out at the start (record 8 in revision A,
24 in revision B) leaves the emit stage to the cycle in which the commit of
the window's last record leaves it. The entries in it equal the
testbench's count exactly. Revision B's testbench figure is its own
estimate of the window's cycles, within the uncertainty that it prints
(at most 31 cycles), so it differs from the probe's exact count in the
fourth digit. The script fails when the cycles of either table do not add up to
the window, when an access or a stall has no cause, or when the entries
differ. Deleting one trace line inside revision A's window makes it fail:

.. code-block:: text

   FAIL Revision A null_columns: lane port categories add up to 133051, the window is 133052 cycles
   FAIL Revision A null_columns: level port categories add up to 133051, the window is 133052 cycles

Lane port and emit stage
------------------------

Every cycle of the window, at the input of the lane that takes the shape's
entries. A cycle without an entry is charged to the head of the emit stage:
it waited because that lane's ``em_ready`` was low two cycles earlier (the
sender rule of Input hold), or the stage was empty.

.. list-table::
   :header-rows: 1

   * - Cycles
     - A ``null_columns`` (lane 3)
     - B ``null_doubles`` (lane 0)
     - B ``null_runs`` (lane 0)
     - B ``null_columns`` (lane 3)
   * - Entry taken
     - 115,052
     - 29,988
     - 32,778
     - 30,312
   * - ``em_ready`` low, a page closes within four entries while the other
       bank is unread
     - 16,560
     - 3,638
     - 2,278
     - 1,242
   * - ``em_ready`` high again, still low two cycles earlier (restart)
     - 720
     - 214
     - 134
     - 54
   * - Emit stage empty, walker refilling it after its ready fell
     - 720
     - 214
     - 134
     - 54
   * - Sum, the window
     - 133,052
     - 34,054
     - 35,324
     - 31,662

No other hold term, flush, commit-only transfer, other lane or walker gap
took a cycle in these windows.

Level SRAM port
---------------

The same cycles at the port of the lane's level SRAM, which the drain bound
makes the limit.

.. list-table::
   :header-rows: 1

   * - Cycles
     - A ``null_columns``
     - B ``null_doubles``
     - B ``null_runs``
     - B ``null_columns``
   * - Write of a partial word holding a null, at its deadline
     - 100,672
     - 29,667
     - 32,574
     - 30,204
   * - Write of a completed word from the queue
     - 14,380
     - 321
     - 204
     - 108
   * - Read for the page reader
     - 14,400
     - 3,210
     - 2,010
     - 1,080
   * - Idle at a page turn: the page's level words are read, the next
       page's wait for its last beat
     - 2,160
     - 428
     - 268
     - 162
   * - Idle after a restart: every closed page read, no write due yet
     - 720
     - 214
     - 134
     - 54
   * - Idle after the emit stage ran empty
     - 720
     - 214
     - 134
     - 54
   * - Sum, the window
     - 133,052
     - 34,054
     - 35,324
     - 31,662

The last two rows are the lane port's restart and empty-stage cycles seen
four cycles later, when the writes of the missing entries would have been
due. Writes are exactly one per entry in every shape.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Entries per cycle
     - A ``null_columns``
     - B ``null_doubles``
     - B ``null_runs``
     - B ``null_columns``
   * - Testbench
     - 0.86466
     - 0.88019
     - 0.92792
     - 0.95750
   * - Probe window
     - 0.86471
     - 0.88060
     - 0.92792
     - 0.95736
   * - Drain bound of the plan
     - 8 / 9 = 0.889
     - 8 / 9 = 0.889
     - 16 / 17 = 0.941
     - 28 / 29 = 0.966
   * - Entries per level word read
     - 7.99
     - 9.34
     - 16.31
     - 28.07
   * - Without idle cycles (writes and reads only)
     - 0.88876
     - 0.90331
     - 0.94222
     - 0.96560
   * - Without the page-turn cycles
     - 0.87898
     - 0.89181
     - 0.93502
     - 0.96229
   * - Without the restart and empty-stage cycles
     - 0.87418
     - 0.89181
     - 0.93502
     - 0.96064
   * - Pages closed, holds
     - 1,440, 360
     - 321, 107
     - 204, 67
     - 108, 27

Where the cycles go
-------------------

Every shape runs the same cycle. The lane takes entries at full rate while
each null writes its level word through, so the level SRAM is written in
every cycle and the reader gets no read. When a page is four entries from
closing and the other bank still holds the previous page, ``em_ready``
falls, the entries in flight are written, and the reader then reads the
waiting pages, one per column (four pages per hold over four columns, three
over three). Each hold costs, beyond the reads themselves:

#. Two idle cycles at each page turn inside the hold. The sender reads a
   page's level words only while that page is loaded, and it loads the next
   page when the last beat issues. The last word's read returns two cycles
   before that beat, so the next page's first read comes two cycles after
   the port was last used. With four pages that is three turns (six
   cycles), with three pages two turns (four cycles). The last turn falls
   into the restart.
#. Two idle cycles at the restart. The column lets go of the lane once the
   reader has passed five level words of the page in the bank it will
   refill, so five reads are left. The first write of the new entries
   comes seven cycles after the release: ``em_ready`` is registered, the
   emit stage uses it two cycles late, and the entry then needs four cycles
   to its level write.
#. Two cycles in which the emit stage is empty. While the lane holds, the
   stage fills to four entries and lowers the walker's ready. The ready
   rises again only when one entry is left, and the walker sees it two
   edges later, so the four entries drain two cycles before the walker's
   next one arrives. The level SRAM idles for those two cycles four cycles
   later, because the reader has nothing left to read by then.

That is 10 cycles a hold in revision A (2.5 per page) and in revision B's
``null_columns``, and 8 a hold in ``null_runs`` and ``null_doubles``. Taken
off, revision A and revision B's ``null_columns`` come within 0.0002 of
the plan's bound, and ``null_runs`` passes it by 0.001, because its words
hold 16.3 entries against the bound's 16.

``null_doubles`` reads one level word for 9.34 entries, not for 8, so its
own port bound is 0.903, above the plan's 8 / 9, and the idle cycles cost
it 0.023 rather than the 0.008 by which it misses 8 / 9. The plan's ``e``
of 8 is the fewest entries that a closed word can hold at 3 level bits. In
this case the first null of each record, and a pair that meets the end of a
word with no room for a run slot, take 4-bit entry slots, so the words hold
more on average. We read that from the slot rules and did not trace it.

What a later stepping could gain
--------------------------------

Two of the three costs are in the lane and could go in a later drop
without changing the top:

* A level read pointer that runs on into the next closed page, as the
  value readers already do, would remove the page turns: +0.014 entries
  per cycle for revision A's ``null_columns`` (0.879), and +0.011, +0.007
  and +0.005 for revision B's ``null_doubles``, ``null_runs`` and
  ``null_columns``.
* A release of the hold that counts the level words the next five entries
  can reach (one or two at 8 level bits) rather than five, about four
  cycles earlier, would cover the restart and the empty stage. That gains
  +0.009, +0.011, +0.007 and +0.003 entries per cycle, and needs its own
  argument for the five-entry look-ahead, which the lane testbench's
  mutants watch closely.

The empty stage could also be removed in the top by raising the walker's
ready earlier, but the top is frozen for both steppings. With all three
gone every shape reaches its port bound (0.889, 0.903, 0.941, 0.966).

Not checked
-----------

The windows are those of seed 12 only. The probe reads the lanes' internal
signals by name, so it must follow any rename in the lane or the emit
stage. The lane port categories charge a cycle to the hold term three
cycles earlier, which is the term that set the ``em_ready`` the sender
used. The idle rows after a restart and after an empty stage are told
apart by the lane port four cycles earlier, the delay of a null's write,
and only their sum is certain.
