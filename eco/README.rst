Revision B lane
===============

Revision B is the second stepping of the lane, which codes the levels of
each column as runs (Hopeite-NCS interface specification, Second stepping:
run-length coded levels). The base lane RTL stays as it is, so that make
rebuilds the first stepping unchanged, and revision B is made from it by the
patches in this folder.

Changes
-------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/lane.patch``
     - The lane with run-coded levels, against ``rtl/lane/``
   * - ``tb.patch``
     - The testbench on the version-2 vectors, with the run rules, the
       latency of nulls that only extend a run and the rate runs of run
       coding, against ``tb/``
   * - ``cases.py``
     - Writes the version-2 cases that ``tests/cases/v2`` does not hold
   * - ``eco.mk``
     - Make rules, included by the Makefile

In the lane, each column keeps the pair and the count of its open run. An
entry with the same pair adds one to the count in the level pack register,
and any other entry starts a run in the next slot of the word, or in the next
word. One shared adder makes the count increment, because the lane takes at
most one entry per cycle. Every write keeps the base pipeline: the pack edge
one cycle after the input register, and the write at most two cycles later
for a null.

A level word that a run leaves behind is written only if it changed since its
last write. It keeps the deadline of an unwritten null that it holds, or else
enters the write queue without a deadline and goes ahead of the reader's
reads. A page that closes on an entry that starts a run in the next word
leaves two level words in one cycle, so the level write queue takes two
jobs at once and is four deep.

Per bank, the column latches the run count, the entry count and the words of
the level section when the page closes. The reader sends the run-length
header from those flops right after header word 3, and counts as in a page
only once that beat has left, so a column that refills the bank behind the
reader cannot change what is still to be sent.

Building
--------

``make revb`` copies ``rtl/`` and ``tb/`` to ``$(BUILD)/revb``, applies both
patches there with ``patch -p1``, and puts the version-2 vectors under
``$(BUILD)/revb/tests/cases/v2``: links to the committed folders and the
cases written by ``cases.py``. ``make sim-revb RUN="+test=NAME +seed=N"``
runs one testbench run in that copy, and ``make synth-revb_lane``
synthesizes the revision-B lane into ``$(BUILD)/revb_lane``. The sign-off
configuration reads the copy through ``designs/ncs_top_revb.json`` and
``designs/ncs_lane_revb.json``, so ``make revb`` must run first with the
default build folder.

The patches are made with ``diff -ruN`` between the base files and edited
copies, against commit 29ad051, and they must be made again whenever the
base lane or the testbench changes.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``flat``, ``deep_empty``, ``nested``, ``random_1``, ``random_2``,
       ``latency``, ``resets``
     - As in the base, on the version-2 vectors. ``latency`` adds
       ``run_latency``, whose nulls only extend open runs
   * - ``workload``, ``wide_list``, ``wide_columns``, ``null_pairs``
     - Sustained rate, at least 0.999 entries per cycle
   * - ``null_columns``, ``null_rates``
     - ``null_columns`` prints its rate, ``null_rates`` runs it and then
       ``null_pairs``
   * - ``run_rules``
     - ``run_saturation``, ``run_across_close``, ``run_flush`` and
       ``run_one_page`` under back-pressure, the last with ``pg_tready``
       low in bursts of 8 to 32 cycles; each also runs alone under its own
       name
   * - ``null_runs``
     - Nulls that start a run at every entry over three columns of one lane
       with 3-bit levels, at least 0.8 entries per cycle
   * - ``run_lists``, ``run_lists_6``, ``run_lists_4``
     - A 64-bit list in which every entry starts a run, with 10, 6 and 4
       bits of levels, at least 0.999 entries per cycle
