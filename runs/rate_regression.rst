Rate regression on random schemas
=================================

The mapping rule and the two exceptions of the drain bound (interface
specification, Lane pages, Drain bound) were argued from port capacity and
shown on hand-made shapes. The rate regression runs them on seeded random
schemas in both revisions. Every case under the rule reads 1.000 entries per
cycle, and so does every case under the three mappings against it, so no
stream outside the two exceptions turned up. The regression also found a
fault in revision B: its level write queue can overflow and lose a level
word, under the rule too. It stood as a listed miss in release 1.4, and
release 1.5 mends it with a level write queue of seven words (The mend,
below).

Cases
-----

``model/rate_schemas.py`` draws each schema from its seed within the
specification: 6 to 24 leaves, at most 64 nodes, optional and repeated
groups and leaves, chains of single groups down to the stack's 15 levels,
every value width with at least one 64-bit leaf, and the level widths that
the schema gives. Each schema gets four record sets of about 33,000
entries, each record at most 64 entries:

.. list-table::
   :header-rows: 1

   * - Kind
     - Records
   * - ``plain``
     - Optional children present at 60%, lists of 0 to 3
   * - ``nulls``
     - Optional children present at 10%, groups listed 0 to 4 times and
       mostly empty inside, leaves listed at most once
   * - ``lists``
     - Optional children present at 80%, groups listed 2 to 8 times and
       leaves 2 to 8 times
   * - ``mixed``
     - Each record of one of the three kinds above, at random

Every record set is placed four times, with the same records:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Leaves
     - Floor
   * - ``rule``
     - Leaf ``k`` in lane ``k mod 4``, column ``k div 4``
     - 0.999
   * - ``packed``
     - Six to a lane in node order
     - From the drain bound
   * - ``busiest``
     - The six with the most entries in lane 0, the next six in lane 1, and
       so on
     - From the drain bound
   * - ``narrow``
     - 64-bit leaves in column 5 of lanes 0 up, the leaves of 1 to 16 bits
       beside them in columns 0, 2, 4, 1 and 3, the rest where room is left
     - From the drain bound

A packed case's floor is the lowest of its lanes' floors, and 0.999 where
no exception applies. A lane with three or more columns that can take nulls
gets ``e / (e + 2)``, where ``e`` is the fewest entries that a closed level
word of those columns holds. That is one access per level word below the
bound's ``e / (e + 1)``, because the listed null shapes lose about a quarter
of a cycle per word at holds of the lane (run record Rate accounting of the
listed shapes). A lane with two 1-bit columns of one parity without level
bits beside a 64-bit column gets the top testbench's 0.99. Three cases
always run with their own floors: the two listed streams
(``listed_null_columns`` and ``listed_narrow_columns``, the top testbench's
``null_columns`` and ``narrow_columns`` records) and ``rule_lane_nulls``, a
directed stream under the rule described below.

Run
---

``make rate-regression`` writes the cases of both steppings into
``build/rate_regression``, runs each case on its revision's top testbench as
a run of its own (``+test=rate_case``, one thread, ``RATE_JOBS`` runs side by
side), and ``scripts/rate_regression.py`` writes ``summary.txt``. The script
fails on a case without a log, an exit status, a verdict or a RATE line, and
on any failing case that ``tb/rate/misses.txt`` does not list. A listed miss
that passes also fails it, so the list must follow the design. The default
is seeds 1 to 8, which CI runs two at a time beside the function checks.

At commit 4fe17a5, with 14 runs at a time (4 min 5 s, beside the function
runs of an interrupted CI trial):

.. code-block:: text

   Revision A: 131 cases of 8 schemas and the listed streams, 207389 records, 4333788 entries
     Revision A listed streams: 2 cases, 0 at 1.000, 2 under 0.999, lowest 0.865 (listed_null_columns)
     Revision A directed: 1 cases, 1 at 1.000, 0 under 0.999, lowest 1.000 (rule_lane_nulls)
     Revision A rule: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_rule)
     Revision A packed: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_packed)
     Revision A busiest: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_busiest)
     Revision A narrow: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_narrow)
     Revision B listed streams: 2 cases, 0 at 1.000, 2 under 0.999, lowest 0.957 (listed_null_columns)
     Revision B rule: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_rule)
     Revision B packed: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_packed)
     Revision B busiest: 31 cases, 31 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_busiest)
     Revision B narrow: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_narrow)
   rate regression: PASS, 0 failures, 2 listed misses

The listed streams read 0.865 and 0.996 in revision A and 0.957 and 0.996
in revision B, their figures in the sign-off benches. The two listed misses
are revision B's ``s4_mixed_busiest`` and ``rule_lane_nulls``, which the
tallies leave out. Both read 1.000 entries per cycle before their testbench
failed them. The eight schemas hold 7 to 24 leaves and 13 to 37 nodes, with
groups nested 3 to 8 deep below the root, so none reached the stack's 15
levels. Their case floors under the packed mappings lie between 0.800 and
0.913 in revision A and between 0.750 and 0.800 in revision B, and no
packed case came near its floor.

Seen to fail
~~~~~~~~~~~~

``RATE_HOLD_TO_RULE=1`` gives every case the rule's floor. With one schema,
at commit e9279e1, the listed streams then fail in both revisions:

.. code-block:: text

   ERROR at 46510.000 ns: listed_null_columns: 0.86593 entries per cycle, under 0.999
   FAIL Revision B listed_null_columns: BENCH FAIL, exit status 1
   FAIL Revision B listed_narrow_columns: BENCH FAIL, exit status 1
   rate regression: FAIL, 4 failures, 0 listed misses

A misses list that named a passing case (``Revision A | s1_plain_rule``)
failed the script with ``passes, but it is a listed miss``.

More seeds
~~~~~~~~~~

Seeds 9 to 40 ran on revision B under the rule and the ``busiest``
mapping at commit e31a94e, 256 cases, before the listed streams were added.
All passed at 1.000, so ``s4_mixed_busiest`` is the only overflow among 40
random schemas.

Seeds 9 to 24 then ran in full at commit 925d0ca (``make rate-regression
RATE_FIRST_SEED=9 RATE_SCHEMAS=16``, two runs at a time at low priority
beside the release build). These sixteen schemas hold 7 to 24 leaves and
11 to 49 nodes, and two of them nest groups 14 and 15 deep. All 512 random
cases read 1.000 in both revisions, with about 348,000 records and 8.6
million entries in each, and the only failure was the listed
``rule_lane_nulls`` of revision B:

.. code-block:: text

   Revision A rule: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_rule)
   Revision A packed: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_packed)
   Revision A busiest: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_busiest)
   Revision A narrow: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_narrow)
   Revision B rule: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_rule)
   Revision B packed: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_packed)
   Revision B busiest: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_busiest)
   Revision B narrow: 64 cases, 64 at 1.000, 0 under 0.999, lowest 1.000 (s9_plain_narrow)
   rate regression: PASS, 0 failures, 1 listed misses

Level write queue overflow in revision B
----------------------------------------

``s4_mixed_busiest`` failed revision B's level write port assertion
``no_queue_overflow`` in lane 1 and lost the last run word of column 5's
page 147. The lane's six columns all have 6 bits of levels, so an entry slot
is 7 bits and a word holds nine. ``make queue-trace`` prints the port
around the overflow with ``tb/probe/ncs_queue_probe.sv``:

.. code-block:: text

   PROBE  40727.820 | c0 null r3 d3 off 0 w8 start-next-word | -| due - closed - | idle | n=0 . . . . | rq0 rdy1
   PROBE  40728.996 | c1 null r3 d3 off 0 w8 start-next-word | spill c1 lazy | due - closed - | idle | n=0 . . . . | rq0 rdy1
   PROBE  40730.172 | c2 null r3 d3 off 0 w7 start-next-word | spill c2 lazy | due 5 closed - | write-through c5 | n=1 0:L . . . | rq0 rdy1
   PROBE  40731.348 | c3 null r3 d3 off 0 w7 start-next-word | spill c3 lazy | due 0 closed - | write-through c0 | n=2 0:L 1:L . . | rq0 rdy1
   PROBE  40732.524 | c4 pres r1 d5 off56 w10 start CLOSE | push c4 slack2 | due 1 closed - | write-through c1 | n=3 0:L 1:L 2:L . | rq0 rdy1
   PROBE  40733.700 | c5 pres r1 d5 off56 w10 start CLOSE | push c5 slack2 | due 2 closed - | write-through c2 | n=4 0:L 1:L 2:L 3:2 | rq0 rdy1
          Time: 40733700  Scope: ncs_queue_probe.bench.dut.u_lane1.u_level_port.no_queue_overflow

The port serves a null's write-through first, then queued words, then the
reader. A null that starts a slot in the next word while the word before
holds a present entry not yet written costs two writes: that word goes to
the queue without a deadline (a spill), and the null's own word is written
through three cycles later. Nulls like that in consecutive cycles therefore
add one queued word per cycle while their write-throughs take every cycle
of the port, and the queue cannot drain. Here three spills follow two
write-throughs still due, and two page closes push their last words, five
jobs for four slots. Reads played no part.

The queue of four was sized for the jobs of a single cycle (revision-B
notes): a page that closes on an entry that starts a slot in the next word
leaves two words at once. It did not count spills in consecutive cycles.
Revision A cannot overflow its queue of three, because each entry there
costs at most one level write: a completed or closed word is queued, or a
null's partial word is written through, never both. So counting from the
last cycle with an empty queue, it holds at most the two write-throughs
still due and one more.

The mapping rule does not prevent it. The nulls of a closing group instance
come in node order, so when only one lane's leaves are absent, that lane
takes up to six nulls in consecutive cycles while holding a quarter of the
group's leaves. ``rule_lane_nulls`` does exactly that: 24 optional leaves
of a repeated item placed by the rule, 6 bits of levels, leaf 0 64 bits
wide, and instances that alternate between every leaf present and lane 0's
six leaves absent. Every second word turn of lane 0's columns falls on such
a null, and leaf 0's page closes on the present entry right after the six:

.. code-block:: text

   PROBE   8628.900 | c0 null r1 d1 off 0 w9 start-next-word | spill c0 lazy | due - closed - | idle | n=0 . . . . | rq0 rdy1
   PROBE   8630.076 | c1 null r1 d1 off 0 w9 start-next-word | spill c1 lazy | due - closed - | queue slot0 | n=1 0:L . . . | rq0 rdy1
   PROBE   8631.252 | c2 null r1 d1 off 0 w9 start-next-word | spill c2 lazy | due - closed - | queue slot0 | n=1 0:L . . . | rq0 rdy1
   PROBE   8632.428 | c3 null r1 d1 off 0 w9 start-next-word | spill c3 lazy | due 0 closed - | write-through c0 | n=1 0:L . . . | rq0 rdy1
   PROBE   8633.604 | c4 null r1 d1 off 0 w9 start-next-word | spill c4 lazy | due 1 closed - | write-through c1 | n=2 0:L 1:L . . | rq0 rdy1
   PROBE   8634.780 | c5 null r1 d1 off 0 w9 start-next-word | spill c5 lazy | due 2 closed - | write-through c2 | n=3 0:L 1:L 2:L . | rq0 rdy1
   PROBE   8635.956 | c0 pres r0 d2 off 7 w10 start CLOSE | push c0 slack2 | due 3 closed - | write-through c3 | n=4 0:L 1:L 2:L 3:L | rq0 rdy1
          Time: 8635956  Scope: ncs_queue_probe.bench.dut.u_lane0.u_level_port.no_queue_overflow

It overflows six times in the case and passes in revision A. Variants of it
with five columns, or without the page close, or with 16 slots per word,
peaked at exactly four queued words or less and passed.

A fix needs the queue to hold every spill of a burst beside the writes still
due, about ten jobs, or a hold term that lowers ``em_ready`` on the queue's
fill, which needs about the same depth because of the five-entry
look-ahead. Ten is an estimate, not a proof: a formal check of
``no_queue_overflow`` should size it. The revision-B notes, the plan's
drain bound of the second stepping and the write port's comments state the
argument for four, and this record supersedes them.

Not checked
-----------

CI runs eight schemas, and 24 random schemas have run in all, with one
directed stream. The regression proves nothing about the schemas that it
did not draw. The floors of the
packed mappings come from the drain bound and were never approached, so
they are not tested against a stream that sits between them and 0.999.

The mend
--------

Release 1.5 gives revision B's level port ``COLUMNS + 1`` slots, seven,
with no hold on ``em_ready``. The bound counts words, not jobs: every level
word that is queued or dirty in a column needs one write, an entry adds at
most one such word, and the port writes one in every cycle with a queued
word. So the queue holds at most the six dirty words of an empty queue plus
one. Six columns that close their pages in consecutive cycles, each on an
entry that starts a new word, reach all seven. A hold term was not used,
because it would fire on streams under the mapping rule and need more
slots for the five-entry look-ahead.

``make formal-revb`` proves ``no_queue_overflow`` of the level port by
k-induction (depth 16) and of both value ports by property-directed
reachability, on the whole patched lane with free inputs and free page
geometry. The same proof fails on the four-slot lane at step 9, on a
six-slot copy at step 12, and on a copy with two value slots at step 10.
It leaves out ``em_ready`` and lets flushes come with entries, which makes
the environment wider than the real top, and it does not cover the
reader's page queue, whose sixteen slots are argued only.

The regression at commit 3062f5a, two runs at a time, passed with an empty
list of misses:

.. code-block:: text

     Revision B listed streams: 2 cases, 0 at 1.000, 2 under 0.999, lowest 0.957 (listed_null_columns)
     Revision B directed: 1 cases, 1 at 1.000, 0 under 0.999, lowest 1.000 (rule_lane_nulls)
     Revision B rule: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_rule)
     Revision B packed: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_packed)
     Revision B busiest: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_busiest)
     Revision B narrow: 32 cases, 32 at 1.000, 0 under 0.999, lowest 1.000 (s1_plain_narrow)
   rate regression: PASS, 0 failures, 0 listed misses

Revision A's tallies are those of 4fe17a5. The queue probe (``make
queue-trace``) peaks at five queued words of seven in both bursts. Both
top testbenches of revision B now run ``rule_lane_nulls`` at 16,000
entries, the lane testbench in its ``null_columns`` run and the top
testbench in ``null_rates``. On the four-slot lane a top testbench run of
that case alone stops on ``no_queue_overflow`` at 8636 ns; on the
seven-slot lane it reads 1.000. The rates of every other shape of revision B are unchanged to
the cycle. The queue adds 941 synthesized cells and 165 um2 to the lane,
which takes its placement utilization in the frozen outline from 55.0% to
56.3%.

