Hopeite-NCS release 1.2
=======================

Release 1.2 holds both revisions of the block. Revision A is the first
stepping, and its RTL and layouts are those of release 1.0. Revision B is
the second stepping, whose lanes code the levels of each column as runs
(Hopeite-NCS interface specification, Second stepping: run-length coded
levels), and its RTL and layouts are those of release 1.1. Release 1.2
changes no design file of either revision. It shortens revision B's top
testbench, accounts for the rate lost under the drain bound, and signs both
revisions off again from one clean build. Both share the walker, the top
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

Changes since release 1.1
-------------------------

No RTL, constraint, floorplan, layout script or layout of either revision
changed: ``git diff`` between 1.1 (ac0248b) and 1.2 (d18382c) is empty under
``rtl/``, ``constraints/``, ``flow/`` and ``eco/rtl/``.

Revision-B top testbench
   The rate windows hold about 30,000 entries instead of 110,000, and each
   end of a window is bounded from every read of ``RECORDS_COMMITTED``, to
   about 4 cycles where it was 27. The twelve runs take 19.2 s of
   simulation alone and 25.0 s in the release build, instead of 61 s,
   within the bench rule of 40 s, with every
   shape in its own window and the 0.999 check on every shape whose bound
   is 1 (runs/bench_time.rst). The null shapes read 0.880, 0.928 and 0.957
   over the new windows, against 0.881, 0.927 and 0.958 over the long ones.
Lane testbench
   Revision B's ``null_columns`` run checks the second stepping's drain
   ceiling, and the case ``run_close_ahead`` reaches the slot look-ahead's
   edge (runs/mutants.rst). The release build of 1.1 did not run them.
Rate accounting
   ``make rate-accounting`` traces the busiest lane and the emit stage over
   each null shape's window and accounts for every cycle. The rate lost
   under each drain bound is idle level SRAM cycles at each hold of the
   lane: two at each page turn inside the hold, two at the restart and two
   while the emit stage is empty (runs/rate_accounting.rst, design plan,
   Drain bound).
Sign-off and CI
   ``make signoff`` runs a configuration with no row in ``signoff/pending``
   with the release bars, so its whole run is also the ``--release`` run.
   CI shares the machine's cores between its steps and also runs the
   second stepping's model tests (runs/ci_flow.rst).

Verdicts
--------

The verdicts of 1.2 come from one ``make signoff`` at commit d18382c, in a
clean clone with an empty build folder (runs/release_1_2.rst). It rebuilt
every level of both revisions from synthesis, with every routed DEF
identical to 1.1's, and ran the five whole sign-off runs one at a time with
``signoff run signoff/NAME.toml -j 14``. The walker and the lane, which
have no row in ``signoff/pending``, ran with ``--release`` and their own
``--out``. The other three ran with ``--record``. The checks of our own
followed, and the table ended the target.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open or failed
   * - ``ncs_walker``
     - SIGNOFF PASS with ``--release``, 29 checks
     -
   * - ``ncs_lane``
     - SIGNOFF PASS with ``--release``, 29 checks
     -
   * - ``ncs_top``
     - SIGNOFF OPEN, 28 checks pass
     - goals: ``bench_min_leaves_per_cycle`` 0.865 (pending)
   * - ``ncs_lane_revb``
     - SIGNOFF OPEN, 28 checks pass
     - mutants: 23 of 30 over all modules (pending); control 15 of 20 passes
   * - ``ncs_top_revb``
     - SIGNOFF OPEN, 27 checks pass
     - levels (the revision-B lane's run is OPEN), goals:
       ``bench_min_leaves_per_cycle`` 0.880 (pending)

The 29th check of the two ``--release`` runs is ``record``, which found
every main figure equal to ``runs/signoff.csv``. The twelve checks of our
own pass on both revisions: the four-state reset check, scan shift through
every chain (38,886 flops in revision A and 40,702 in revision B, in 8
chains), flat timing (+40.3 ps setup and +9.3 ps hold in both), the clock
trees, the targets and the floorplan. The target exited non-zero, because
three configurations are not SIGNOFF PASS.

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
       B: 0.957 in ``null_columns``, 0.928 in ``null_runs`` and 0.880 in
       ``null_doubles`` (bounds 0.965, 0.941 and 0.889)
     - Each null's level word is written within two cycles, so the level
       SRAM takes a write for every entry, and the page's level reads share
       its single port. The rest of each gap is idle level SRAM cycles at
       each hold of the lane: two at each page turn inside it, two at the
       restart and two while the emit stage is empty
       (runs/rate_accounting.rst).
   * - Revision B, mutants of the lane under the lane testbench
     - 23 of 30 (76.7%, at least 85) and 15 of 20 (75%, at least 70, met)
       in the release build
     - Survivors move the cycle of a queued SRAM write, the reader's done
       mark, the flush-read guard, bit 11 of a run count and the slot
       look-ahead of columns 1 and 2 (runs/mutants.rst)
   * - Two narrow columns beside a 64-bit column
     - About 0.996 entries per cycle, outside the bench
     - Partial value words rewritten in the same value SRAM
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
revisions (7 minutes on this machine), runs the five sign-off runs and the
checks of our own, and ends with the table of verdicts. The release build
took 2 hours 40 minutes on this machine's 15 cores, with sign-off runs of
14, 14, 54, 15 and 57 minutes. It exits with 0 only when every
configuration gives SIGNOFF PASS and every check of our own passes.
