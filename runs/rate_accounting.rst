Rate accounting of the listed shapes
====================================

The null shapes of the rate runs came out about 1% under the drain bound in
both revisions, and the rate runs alone could not say why. We traced the
busiest lane and the top's emit stage cycle by cycle over each shape's
window and counted what every cycle did. The loss is three small costs that
repeat at every hold of the lane, and nothing is left unexplained. The
second listed shape, two 1-bit columns beside a 64-bit column, has a
section of its own at the end: it loses 37 cycles at each page turn of its
1-bit columns.

Run
---

``make rate-accounting`` with two threads. The probe
(``tb/probe/ncs_rate_probe.sv``) instantiates the unchanged top testbench
and writes one trace line per ``clk`` cycle. It runs ``+test=null_columns
+seed=12`` on revision A, and ``+test=null_rates +seed=12
+cases=tests/cases/v2`` on revision B in ``build/revb``.
``scripts/rate_accounting.py`` reads the trace and the simulator output and
writes ``build/rate_accounting/revision_a.txt`` and ``revision_b.txt``. The
whole target takes about 30 s. The tables come from commit 3411829, in
which both top testbenches bound the ends of their rate windows from every
read of the commit counter (runs/bench_time.rst). Revision A keeps its long
case of 115,000 entries and revision B's window holds about 30,000. Over
the former windows, from commit 3716851 in revision A, the same causes took
the same cycles at each hold.

The window of each shape is the testbench's own, from the cycle after the
commit of the last record left out at the start (record 24) leaves the
emit stage to the cycle in which the commit of
the window's last record leaves it. The entries in it equal the
testbench's count exactly. The testbench's figure is its own estimate of
the window's cycles, within the uncertainty that it prints (at most 33
cycles), so it differs from the probe's exact count in the fourth digit. The script fails when the cycles of either table do not add up to
the window, when an access or a stall has no cause, or when the entries
differ. Deleting one trace line inside revision A's window made it fail, at
commit 3716851:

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
     - 113,192
     - 29,988
     - 32,778
     - 30,312
   * - ``em_ready`` low, a page closes within four entries while the other
       bank is unread
     - 16,284
     - 3,638
     - 2,278
     - 1,242
   * - ``em_ready`` high again, still low two cycles earlier (restart)
     - 708
     - 214
     - 134
     - 54
   * - Emit stage empty, walker refilling it after its ready fell
     - 708
     - 214
     - 134
     - 54
   * - Sum, the window
     - 130,892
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
     - 99,044
     - 29,667
     - 32,574
     - 30,204
   * - Write of a completed word from the queue
     - 14,148
     - 321
     - 204
     - 108
   * - Read for the page reader
     - 14,160
     - 3,210
     - 2,010
     - 1,080
   * - Idle at a page turn: the page's level words are read, the next
       page's wait for its last beat
     - 2,124
     - 428
     - 268
     - 162
   * - Idle after a restart: every closed page read, no write due yet
     - 708
     - 214
     - 134
     - 54
   * - Idle after the emit stage ran empty
     - 708
     - 214
     - 134
     - 54
   * - Sum, the window
     - 130,892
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
     - 0.86469
     - 0.88019
     - 0.92792
     - 0.95750
   * - Probe window
     - 0.86477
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
     - 0.88881
     - 0.90331
     - 0.94222
     - 0.96560
   * - Without the page-turn cycles
     - 0.87904
     - 0.89181
     - 0.93502
     - 0.96229
   * - Without the restart and empty-stage cycles
     - 0.87423
     - 0.89181
     - 0.93502
     - 0.96064
   * - Pages closed, holds
     - 1,416, 354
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

The narrow-column shape
-----------------------

``narrow_columns`` runs at 0.996 in both revisions. Its flat records hold
three required leaves of lane 0 without level bits: ``a`` and ``b`` of
1 bit in columns 0 and 2, and ``wide`` of 64 bits in column 4, so the lane
takes ``a``, ``b`` and ``wide`` in turn at one entry per cycle. We traced
both value SRAMs of lane 0 as well and charged every cycle of the
testbench's window at the lane port and at each value SRAM port. The whole
loss is 37 cycles at each page turn of the narrow columns, and it comes
from the value SRAM that holds both narrow partial words.

Run
~~~

``make rate-accounting`` runs the shape after the null shapes, with
``+test=wide_columns +seed=11`` on revision A and the same plus
``+cases=tests/cases/v2`` on revision B in ``build/revb`` (its copy
``rates/narrow_columns``). Both revisions read the same records, about
33,000 entries. The probe now also traces, per lane and cycle,
each value SRAM's access (a write with its column and whether it was due or
queued, or a read), both value read sides, the sender and every column's
hold terms. ``scripts/rate_accounting.py --value-shape narrow_columns``
writes ``build/rate_accounting/narrow_a.txt`` and ``narrow_b.txt``. The
tables come from commit 3411829, and the target takes about 30 s with two
threads. A first run at 69d7f8b, when revision A's case still held 110,000
entries, found the same 37 cycles at each of its 13 turns.

Windows and checks are those of the null shapes, with a table for each
value SRAM in place of the level SRAM's. The script also fails when a
value SRAM is written and read in one cycle. The window is 33,073 cycles
in both revisions, against the testbench's estimate of 33,073.5 +/- 8.5,
and the entries equal the testbench's count. Every count below is the same
in both revisions, because the shape has no level bits and the second
stepping changes only the level path.

.. list-table:: Lane 0 port
   :header-rows: 1

   * - Cycles
     - ``narrow_columns``
   * - Entry taken
     - 32,925
   * - ``em_ready`` low, column 4 (64-bit): its page closes within four
       entries while the other bank is unread
     - 132
   * - ``em_ready`` high again, still low two cycles earlier (restart)
     - 8
   * - Emit stage empty, walker refilling it after its ready fell
     - 8
   * - Sum, the window
     - 33,073

No other column or hold term held the lane.

.. list-table:: Lane 0 value SRAM ports
   :header-rows: 1

   * - Cycles
     - SRAM 0
     - SRAM 1
   * - Write of a 1-bit partial word at its deadline
     - 10,788
     - 10,820
   * - Write of a completed 1-bit word from the queue
     - 172
     - 170
   * - Write of a 64-bit word from the queue
     - 5,487
     - 5,487
   * - Read of a 64-bit page word
     - 5,481
     - 5,478
   * - Read of a 1-bit page word
     - 168
     - 168
   * - Idle, every closed page's words in this SRAM read
     - 10,085
     - 10,077
   * - Idle, read-ahead full (16 words)
     - 824
     - 808
   * - Idle, reader loads a page that has just closed
     - 68
     - 65
   * - Sum, the window
     - 33,073
     - 33,073

.. list-table:: Rates
   :header-rows: 1

   * - Entries per cycle
     - ``narrow_columns``
   * - Testbench
     - 0.99551
   * - Probe window
     - 0.99553
   * - One narrow page period (8,064 entries in 8,101 cycles)
     - 0.99543
   * - Value SRAM load over the window (SRAM 0, SRAM 1)
     - 0.668, 0.669

Where the cycles go
~~~~~~~~~~~~~~~~~~~

Each narrow entry comes three cycles after the previous one of its column,
later than its word's two-cycle deadline, and every 1-bit entry is written
on its own: 21,950 narrow writes for the 10,975 records of the window. Columns 0 and 2 have the same parity and turn their pages together.
Word ``k`` of both therefore lies in the same SRAM, ``(k + c + b) mod 2``,
which takes two writes per record for 64 records (192 cycles). The 64-bit
column writes a whole word every record, alternating between the SRAMs, and
needs one read in six cycles from each (21 words of a 42-entry page every
126 cycles). While an SRAM holds the narrow partial words it is written in
0.83 of its cycles and read in 0.13, against 0.17 and 0.21 in the other
stretches. The 64-bit reads need the remaining 1/6 of its cycles, which
leaves none. The readers keep up through every ordinary switch of the busy
SRAM and every 64-bit page turn, and no hold falls there.

The lane holds only at the narrow columns' page turn. A narrow page holds
42 words (2,688 entries), exactly 64 pages of the 64-bit column, and
columns 0, 2 and 4 close in three consecutive cycles every 8,064 entries.
Word 41 and the next page's word 0 (in the other bank) lie in the same
SRAM, which therefore holds the narrow partial words for 384 cycles of
entries (421 with the hold). After the close the sender's queue holds both
narrow pages and then the 64-bit page that closed with them, and each
narrow page has 21 words in the busy SRAM. In the 117 cycles from column
2's close to the hold the busy SRAM makes 97 or 98 writes and 19 or 20
reads and is never idle. The 64-bit column's next page is then four entries
from its close while its other bank still waits behind both narrow pages,
and it holds the lane by the third rule of the plan's Input hold. During
the 35 hold cycles the busy SRAM reads the last 2 words of column 0, all 21
of column 2 and 7 of the 64-bit page, and the lane goes on once the reader
is five words into that page. The restart and the empty emit stage add two
cycles each, as for the null shapes. Each turn costs 37 cycles, and the
window holds 4 turns (148 cycles).

The read-ahead does not help here. The busy SRAM's read-ahead held at most
one word at each close, and the SRAM was read in every cycle that its
writes left free until the release. The words it owes are in pages that
close at the turn, and no deeper buffer could have read them earlier. The
other SRAM reads its 42 narrow words at once and then sits with its
read-ahead full for 73 cycles per turn, which costs nothing, since the
sender waits for the busy side.

This is not a bound of the SRAM ports. Over a narrow page period each
value SRAM is busy for 0.67 of its cycles, and one entry per cycle fits
with a third to spare. It is a loss of the word-to-SRAM map. While both
narrow partial words sit in one SRAM, it has one cycle in six for reads,
and the 64-bit column's two banks give the reader 117 cycles for about 50
reads there (the script counts 49 to 50 from the close to the release).

What a later stepping could gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A deeper read-ahead gains nothing, for the reason above.
* A map that puts the two narrow columns' partial words in different SRAMs
  would give each SRAM one narrow write and half a 64-bit write per record,
  0.50 of its cycles (0.4978 of the window's writes per SRAM). That leaves
  0.502 x 117 = 58.8 read cycles before the 64-bit column's hold point,
  against the 50 reads owed, and the hold would not come. The shape would
  then take its 32,925 entries in 32,925 cycles, 1.000, as the spread copy
  does.

A fixed map only moves the collision to another pair of columns (design
review RR-3). For example, SRAM ``(k + c + floor(c / 2) + b) mod 2`` parts
columns 0 and 2 but joins columns 0 and 4. To remove the loss for every
mapping, the lane would need an SRAM offset per column among the column
settings, which the host sets so that two narrow columns of one lane start
in different SRAMs.

Seen to fail
~~~~~~~~~~~~

Deleting the trace line of cycle 150001, inside the window of revision A's
former long case and without a commit, gave at 69d7f8b:

.. code-block:: text

   FAIL Revision A narrow_columns: lane port categories add up to 110430, the window is 110431 cycles
   FAIL Revision A narrow_columns: value SRAM 0 categories add up to 110430, the window is 110431 cycles
   FAIL Revision A narrow_columns: value SRAM 1 categories add up to 110430, the window is 110431 cycles
   FAIL Revision A narrow_columns: 109949 entries in the window, the testbench counts 109950

Clearing SRAM 0's read-ahead count in cycle 150069, where it sat idle with
its read-ahead full, leaves that cycle without a cause:

.. code-block:: text

   FAIL Revision A narrow_columns: 1 cycles 'idle: unexplained, reader has words to read'

Other widths and parities
~~~~~~~~~~~~~~~~~~~~~~~~~

``make rate-accounting`` also traces three variants of the shape, each
with the same records and the 64-bit column in lane 0, column 4. The model
writes them into ``build/rate_accounting`` (``python3 -m model.generate
--accounting``), and each runs on both revisions as ``+test=rate_case``
with the floor 0.99. At commit e9279e1, every one takes one entry per
cycle, and none holds the lane:

.. list-table::
   :header-rows: 1

   * - Shape
     - Columns
     - Rate, A and B
     - Stretch of one SRAM holding both partial words
     - Load of each value SRAM
   * - ``narrow_columns``
     - 1-bit in 0 and 2
     - 0.996, 0.996
     - 192 cycles, 384 at a page turn
     - 0.67
   * - ``narrow_8``
     - 8-bit in 0 and 2
     - 1.000, 1.000
     - 24 cycles, 48 at a page turn
     - 0.71
   * - ``narrow_16``
     - 16-bit in 0 and 2
     - 1.000, 1.000
     - 12 cycles, 24 at a page turn
     - 0.75
   * - ``narrow_parity``
     - 1-bit in 0 and 1
     - 1.000, 1.000
     - 1 to 6 cycles
     - 0.67

The lane ports took 32,925 entries in 32,925 cycles in each of the six
runs, and the value SRAM tables hold no unexplained cycle. None of them
loses a cycle to the cause of ``narrow_columns``. An 8-bit word fills in 8
records and a 16-bit word in 4, so the SRAM that holds both partial words
changes every 24 or 12 cycles, and 48 or 24 at a page turn, against 384
for the 1-bit columns. While it holds them it is written in 0.83 of its
cycles, as for the 1-bit columns, but the 117 cycles from a narrow close to
the 64-bit column's hold point now span several such stretches on both
SRAMs, and each SRAM has about half its cycles free for the 50 reads owed.
1-bit columns of different parity put their partial words in different
SRAMs, which is the split map above, and each SRAM is written in at most
0.66 of its cycles.

Not checked
~~~~~~~~~~~

Only seed 11 and one mapping of each width were traced. The gain of the
split map is arithmetic from this trace, not a simulation. It takes the
write share of each SRAM as even over the 117 cycles and counts the owed
reads from the close to the release, which includes a few 64-bit words read
while the release reaches the sender (the hold rule needs about 45). The
probe reads the lane's internal names, so it must follow any rename in the
value ports or the page reader.
