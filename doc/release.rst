Hopeite-NCS release 1.0
=======================

Release 1.0 holds both revisions of the block. Revision A is the first
stepping. Revision B is the second stepping, whose lanes code the levels of
each column as runs (Hopeite-NCS interface specification, Second stepping:
run-length coded levels). Both share the walker, the top and the lane's
outline and pins, and the chip integration notes cover both.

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

Verdicts
--------

The verdicts of 1.0 come from a clean clone with an empty build folder
(runs/release_1_0.rst), where every level of both revisions was rebuilt
from synthesis. ``make signoff`` at commit a949cec ran the whole sign-off
runs one at a time with ``signoff run signoff/NAME.toml -j 12 --record``,
then the checks of our own. Its revision-B half failed the design check,
because the revision-B bench reached inside the design. Commit 193384b took
that part of the bench out, and ``make signoff-revb`` ran again at that
commit for the two revision-B runs and their checks of our own. So no
single ``make signoff`` ran at the release commit: revision A's figures come
from a949cec, revision B's from 193384b, and the commits after 193384b
change only documents and records.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open or failed
   * - ``ncs_walker``
     - SIGNOFF PASS, 28 checks
     -
   * - ``ncs_lane``
     - SIGNOFF PASS, 27 checks
     -
   * - ``ncs_top``
     - SIGNOFF OPEN, 28 checks pass
     - goals: ``bench_min_leaves_per_cycle`` 0.865 (pending)
   * - ``ncs_lane_revb``
     - SIGNOFF OPEN, 27 checks pass
     - mutants: 25 of 30 and 12 of 20 (pending)
   * - ``ncs_top_revb``
     - SIGNOFF OPEN, 27 checks pass
     - levels (the revision-B lane's run is OPEN), goals 0.944 (pending)

The checks of our own (scan shift, four-state reset, flat timing, clock
trees, targets and floorplan) pass on both revisions: revision A's in ``make signoff`` at a949cec,
revision B's in ``make signoff-revb`` at 193384b.

Runs with ``--release``
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 12``, each a whole run of its
own:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - What it reported
   * - ``ncs_walker``
     - 0b77809
     - SIGNOFF PASS, 29 checks (the release bars add ``record``, which
       compared 16 figures with ``runs/signoff.csv`` and passed)
   * - ``ncs_lane``
     - 0b77809
     - SIGNOFF PASS, 28 checks (``record`` as for the walker)
   * - ``ncs_top``, ``ncs_lane_revb``, ``ncs_top_revb``
     - not run
     - Not run. Each has an open item in ``signoff/pending`` (the rate goal
       of both tops, the lane's mutants), and under ``--release`` an open
       item fails, so these runs would report SIGNOFF FAIL on those items.
       That is inferred from the command's rule, not measured: the three
       runs take about three hours, which went to the release build.

The walker's and the lane's RTL, bench, constraints and layouts are the
same at 0b77809, a949cec and 193384b; the commits between changed revision
B's bench, the model's second-stepping cases, the make rule of the hand-off
views, documents and the revision-B pending rows.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Nulls over four columns of one lane (8-bit levels), under the top's
       goal of one entry per cycle
     - 0.865 (revision A), 0.944 (revision B) entries per cycle in the
       bench run ``null_columns``
     - Each null's level word is written within two cycles, so the level
       SRAM takes a write for every entry, and the page's level reads share
       its single port. Revision A's figure is also under the
       specification's own bound for this shape, e / (e + 1) = 0.889, and
       revision B's is over it.
   * - Two narrow columns beside a 64-bit column
     - About 0.996 entries per cycle, outside the bench
     - Partial value words rewritten in the same value SRAM
   * - Revision B, every entry starts a run
     - 0.760 (``null_runs``), 0.714 (``run_lists``, 10 level bits), 0.952
       (``run_lists_6``), outside the sign-off bench
     - More than one level SRAM access per entry in the version-2 format
       (design review RB-1); no read-ahead for run words was tried
   * - Revision B, mutants of the lane
     - 25 of 30 caught (83.3%, at least 85); 16 of 20 control mutants
       (80%, bar met)
     - The level queue's slot-0 slack, the value readers' done marks, a
       constant of the reader's page length and bit 11 of the run count
       survive, with four control mutants (spill and value-port queue
       slack, the flush-read guard); bit 11 is argued equivalent, the
       others stay weaknesses of the bench (runs/mutants.rst)
   * - Placed cells
     - 188,046 against the planned 118,000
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

It builds every level from synthesis (11 minutes to GDS for all levels on
this machine, 10 more for the hand-off views), writes the hand-off views of
both revisions, and runs the five sign-off runs and the checks of our own
(the five sign-off runs took 14, 27, 71, 26 and 67 minutes here). The layouts it builds are the same, byte for byte, as
those of the earlier builds (runs/release_1_0.rst).
