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

Each configuration had one whole run of ``signoff run signoff/NAME.toml -j
12 --record`` on the final layouts, one at a time, with the summaries in
runs/signoff_final.rst.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Open or failed
   * - ``ncs_walker``
     - aa195c1
     - SIGNOFF PASS
     -
   * - ``ncs_lane``
     - 1c05ffa
     - SIGNOFF PASS
     -
   * - ``ncs_top``
     - 8eeb5a1
     - SIGNOFF OPEN
     - goals: ``bench_min_leaves_per_cycle`` 0.865 (pending)
   * - ``ncs_lane_revb``
     - cce361a
     - SIGNOFF OPEN
     - mutants: 24 of 30 and 11 of 20 (pending)
   * - ``ncs_top_revb``
     - 276f811
     - SIGNOFF FAIL
     - crossings (configuration, since mended and passed with ``--only``);
       open: levels (the lane's run is OPEN), goals 0.944 (pending)

``signoff run signoff/NAME.toml --release`` was not run on any
configuration. Each is another whole run of 20 to 70 minutes, and the time
went to the runs above. Its bars differ only in that nothing may be open, so
the walker's and the lane's runs, which had nothing open, would meet them,
and the other three would fail on their open items. That is inferred from
the runs above, not measured.

The checks of our own (scan shift, four-state reset, flat timing, clock
trees, targets and floorplan) pass on both revisions.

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
       its single port. The specification's own bound for this shape,
       e / (e + 1) = 0.889, is not met either in revision A.
   * - Two narrow columns beside a 64-bit column
     - About 0.996 entries per cycle, outside the bench
     - Partial value words rewritten in the same value SRAM
   * - Revision B, every entry starts a run
     - 0.760 (``null_runs``), 0.714 (``run_lists``, 10 level bits), 0.952
       (``run_lists_6``), outside the sign-off bench
     - More than one level SRAM access per entry in the version-2 format
       (design review RB-1); no read-ahead for run words was tried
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

It builds every level from synthesis (about 25 minutes on 15 cores), writes
the hand-off views of both revisions, and runs the five sign-off runs and
the checks of our own (about four hours, most of it in the tops' DRC). It
was not run as one command for this release. Its steps were run one by one
on the ``build/`` of a single ``make route``: the layouts of every level,
the hand-off views of both revisions, each sign-off run, and each check of
our own, on the commits in the table above.
