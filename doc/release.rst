Hopeite-NCS release 1.1
=======================

Release 1.1 holds both revisions of the block. Revision A is the first
stepping, and its RTL and layouts are those of release 1.0. Revision B is
the second stepping, whose lanes code the levels of each column as runs
(Hopeite-NCS interface specification, Second stepping: run-length coded
levels). Release 1.1 changes revision B's level format, which has not
shipped, and signs both revisions off again. Both share the walker, the top
and the lane's outline and pins, and the chip integration notes cover both.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - RTL
     - ``rtl/``, frozen at commit d4546e9
     - ``rtl/`` with ``eco/rtl/lane.patch`` (``make revb``)
   * - Testbenches
     - The top testbench (``tb/``) for the walker and the top, the lane
       testbench (``tb/lane/``) for the lane
     - The top testbench patched by ``eco/tb.patch`` for the top, the lane
       testbench with ``+version=2`` for the lane
   * - Layouts
     - ``make route``: walker and lane as of commit 50d62ba, top as of
       8eeb5a1
     - ``make revb-route`` on revision A's lane database, and revision A's
       top with the revision-B lane's views
   * - Hand-off views
     - ``make handoff``, in ``build/walker``, ``build/lane``, ``build/top``
     - ``make handoff-revb``, in ``build/revb_lane``, ``build/revb_top``
   * - Sign-off configurations
     - ``signoff/ncs_walker.toml``, ``ncs_lane.toml``, ``ncs_top.toml``
     - ``signoff/ncs_walker.toml``, ``ncs_lane_revb.toml``,
       ``ncs_top_revb.toml``

Changes since release 1.0
-------------------------

Version-2 level format
   In release 1.0 every run entry of a version-2 page carried a 12-bit
   count, also for a run of one entry. A run of one now takes an entry slot
   of ``rep_bits + def_bits + 1`` bits, whose extra bit tells it from a run
   slot, and only a repeated pair turns its slot into a run slot with the
   count. A slot never moves, a level word holds up to 32 entry slots, and a
   page closes when its last run word has no room for one more entry slot.
   The run-length header's bits 36:32 now give the entry slot width. A host
   that decodes version-2 pages of release 1.0 must take the new rules
   (Hopeite-NCS interface specification, Second stepping: Slots).
Rates of revision B
   Lists whose entries each start a run now keep one entry per cycle (0.714
   before, with 10 bits of levels), and nulls that start a run at every
   entry reach 0.927 (0.760 before). Every rate shape of each revision is
   in its sign-off bench (runs/revb_slots.rst).
Lane testbench
   The lane configurations of both revisions run a testbench in which the
   lane is the design, driven at the lane's own ports from the model's
   cases, in place of the top testbench.
Revision-B lane layout
   Rebuilt on the new RTL inside the frozen outline with the base pins. Its
   floorplan adds placement blockages at the notch's routing halo
   (runs/revb_slots.rst).
Sign-off and CI
   ``make signoff`` ends with a table of every configuration's verdict and
   every check of our own, and exits non-zero unless all pass. CI also runs
   revision B's function checks.

Verdicts
--------

The verdicts of 1.1 come from one ``make signoff`` at commit ac0248b, in a
clean clone with an empty build folder (runs/release_1_1.rst). It rebuilt
every level of both revisions from synthesis, ran the five whole sign-off
runs one at a time with ``signoff run signoff/NAME.toml -j 14 --record``,
then the checks of our own, and ended with its table. The commits after
ac0248b change documents and records, and add to the lane testbench a
drain-bound ceiling for revision B's ``null_columns`` run and the case
``run_close_ahead``. With them revision B's lane catches 23 of 30 and 15 of
20 mutants (``--only design,bench,coverage,mutants`` at 9100091, control bar
met), where the release build, on the testbench of ac0248b, caught 23 and 13.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open or failed
   * - ``ncs_walker``
     - SIGNOFF PASS, 28 checks
     -
   * - ``ncs_lane``
     - SIGNOFF PASS, 28 checks
     -
   * - ``ncs_top``
     - SIGNOFF OPEN, 28 checks pass
     - goals: ``bench_min_leaves_per_cycle`` 0.865 (pending)
   * - ``ncs_lane_revb``
     - SIGNOFF OPEN, 28 checks pass
     - mutants: 23 of 30 and 13 of 20 (pending)
   * - ``ncs_top_revb``
     - SIGNOFF OPEN, 27 checks pass
     - levels (the revision-B lane's run is OPEN), goals: ``bench_min_leaves_per_cycle`` 0.881 (pending)

The twelve checks of our own pass on both revisions: the four-state reset
check, scan shift through every chain (38,886 flops in revision A and
40,702 in revision B, in 8 chains), flat timing (+40.3 ps setup and +9.3 ps
hold in both), the clock trees, the targets and the floorplan. The target
exited non-zero, because three configurations are not SIGNOFF PASS.

Runs with ``--release``
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ncs_walker.toml --release -j 8`` ran as a whole run
of its own at commit 76aa7f4 and gave SIGNOFF PASS with 29 checks: the
release bars add ``record``, which compared the walker's figures with
``runs/signoff.csv``. Between 76aa7f4 and ac0248b no input of the walker's
run changed. ``ncs_lane`` has no open item either, but its ``--release`` run
was not made: its record figures change with the lane testbench and were
first recorded by the release build itself, and a further whole run did not
fit after it. ``ncs_lane_revb`` holds an open item. ``ncs_top`` and ``ncs_top_revb`` hold open
items, which fail a ``--release`` run, so none was made.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Nulls that visit three or more columns of one lane in turn, under the
       top's goal of one entry per cycle
     - Revision A: 0.865 in ``null_columns`` (bound 0.889). Revision
       B: 0.958 in ``null_columns``, 0.927 in ``null_runs`` and 0.881 in ``null_doubles`` (bounds 0.965, 0.941 and 0.889)
     - Each null's level word is written within two cycles, so the level
       SRAM takes a write for every entry, and the page's level reads share
       its single port. Every figure is about 1% under its shape's bound.
   * - Revision B, mutants of the lane under the lane testbench
     - 23 of 30 (76.7%, at least 85) and 13 of 20 (65%, at least 70) in the release build; 23 of 30 and 15 of 20 with the stronger bench of 9100091 (``--only``)
     - Survivors move the cycle of a queued SRAM write, the reader's done
       mark, the flush-read guard, bit 11 of a run count and the slot
       look-ahead of columns 1 and 2 (runs/mutants.rst)
   * - Two narrow columns beside a 64-bit column
     - About 0.996 entries per cycle, outside the bench
     - Partial value words rewritten in the same value SRAM
   * - Revision B's top bench time
     - 61 s of simulation for the twelve runs, against the bench
       rule of 40 s
     - Ten rate shapes of over 106,000 entries each, the window that shows
       a rate of one as 1.000
   * - Placed cells
     - 188,046 (revision A), 204,298 (revision B) against the planned
       118,000
     - The lane's read-ahead and 128-bit page port; layout buffering
   * - SRAM timing
     - Every slack on an SRAM path is an estimate
     - Typical-only SRAM Liberty

Rebuilding
----------

A clean checkout with the tools of ``tools/README.rst``, the ASAP7 platform
under ``$FLOW_HOME`` and the ``signoff`` command rebuilds and signs off both
revisions with::

    make signoff

It builds every level from synthesis and writes the hand-off views of both
revisions (11 minutes on this machine), runs the five sign-off runs and the
checks of our own, and ends with the table of verdicts. The release build took 3 hours 16 minutes on this machine's 15 cores,
with sign-off runs of 15, 19, 71, 19 and 58 minutes. It exits
with 0 only when every configuration gives SIGNOFF PASS and every check of
our own passes.
