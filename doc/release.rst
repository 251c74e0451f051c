Hopeite-NCS release 1.7
=======================

Release 1.7 holds both revisions of the block. Revision A is the first
stepping, and revision B the second, whose lanes code the levels of each
column as runs (Hopeite-NCS interface specification, Second stepping:
run-length coded levels). Its RTL, layouts and specification are those of
release 1.6, and its top testbench checks that ``COMMIT_LATENCY`` keeps its
largest reading. The specification states the rate of nulls over three or
more columns of one lane as one figure for the whole kind of stream, the
rate at the worst level width, and a scan of such streams holds both
revisions to it. Revision B's lane is held to its utilization target of
55%, which its 56.3% misses, and that stands as a listed miss. Both revisions share
the walker, the top and the lane's outline and pins, and the chip
integration notes cover both.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - RTL
     - ``rtl/``, with the top's register block as of commit 998ba04
     - ``rtl/`` with ``eco/rtl/lane.patch`` (``make revb``)
   * - Testbenches
     - The top testbench (``tb/``) for the walker and the top, the lane
       testbench (``tb/lane/``) for the lane
     - The top testbench patched by ``eco/tb.patch`` for the top, the lane
       testbench with ``+version=2`` for the lane
   * - Layouts
     - ``make route``: walker and lane as of commit 50d62ba, top laid out
       again from its changed netlist on the grid of 8eeb5a1
     - ``make revb-route`` on revision A's lane database, and revision A's
       top with the revision-B lane's views
   * - Hand-off views
     - ``make handoff``, in ``build/walker``, ``build/lane``, ``build/top``
     - ``make handoff-revb``, in ``build/revb_lane``, ``build/revb_top``
   * - Sign-off configurations
     - ``signoff/ncs_walker.toml``, ``ncs_lane.toml``, ``ncs_top.toml``
     - ``signoff/ncs_walker.toml``, ``ncs_lane_revb.toml``,
       ``ncs_top_revb.toml``

Changes since release 1.6
-------------------------

Largest commit latency
   The run ``latency`` of the top testbench gained the case
   ``held_latency``: a record whose latency is at least 40 is followed by
   records bound to 31 cycles, with no clear between them, and
   ``COMMIT_LATENCY`` must still read the first record's latency. Before
   it, every reading came after a clear and a single record or a group
   whose last record waited longest, so a register that kept the latest
   latency instead of the largest passed every run (runs/mutants.rst, The
   largest commit latency). Both tops hold 50 and read 30 after the clear.
   No RTL, constraint, layout or figure changed.

Verdicts
--------

The verdicts of 1.7 come from one ``make signoff`` at commit e66c23d, in a
clean clone with an empty build folder (runs/release_1_7.rst). It rebuilt
every level of both revisions from synthesis, with every routed DEF
identical to 1.6's, and ran the five whole sign-off runs one at a time
with ``signoff run signoff/NAME.toml -j 14``. The walker and the lane,
which have no row in ``signoff/pending``, ran with ``--release`` and their
own ``--out``. The other three ran with ``--record``. The checks of our own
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
     - goals: ``bench_min_leaves_per_cycle`` 0.825 (pending)
   * - ``ncs_lane_revb``
     - SIGNOFF OPEN, 28 checks pass
     - mutants: 23 of 30 over all modules (pending); control 15 of 20 passes
   * - ``ncs_top_revb``
     - SIGNOFF OPEN, 27 checks pass
     - levels (the revision-B lane's run is OPEN), goals:
       ``bench_min_leaves_per_cycle`` 0.798 (pending)

The 29th check of the two ``--release`` runs is ``record``, which found
every main figure within its bar of ``runs/signoff.csv``. Ten of the twelve
checks of our own pass: the four-state reset check, scan shift through
every chain (38,887 flops in revision A and 41,603 in revision B, in 8
chains), flat timing (+40.3 ps setup in both, +8.0 ps hold in revision A
and +9.3 ps in revision B), the clock trees, and revision A's targets and
floorplan. Revision B's targets and floorplan checks are open on the
lane's utilization, 56.3% against 55% within one point, under their rows
in ``signoff/pending``. The target exited non-zero, because three
configurations are not SIGNOFF PASS and two own checks are open.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Nulls that visit three or more columns of one lane in turn, under the
       top's goal of one entry per cycle
     - At no less than 0.825 in revision A and 0.798 in revision B, their
       rates at 10 bits of levels (``null_levels``); the other shapes and
       the null scan are in the integration notes' Known misses. Every
       shape at 1.000 under the mapping rule
     - Each null's level word is written within two cycles, so the level
       SRAM takes a write for every entry, and the page's level reads share
       its single port. The rest of each gap is idle level SRAM cycles at
       each hold of the lane: two at each page turn inside it, two at the
       restart and two while the emit stage is empty
       (runs/rate_accounting.rst).
   * - Revision B's lane utilization at placement
     - 56.3% of the frozen outline, against 55% within one point
     - The seven-word level write queue added 941 cells in an outline and
       pins frozen from revision A
   * - Revision B, mutants of the lane under the lane testbench
     - 23 of 30 (76.7%, at least 85) and 15 of 20 (75%, at least 70, met)
       in the release build
     - Survivors move the cycle of a queued SRAM write, the reader's done
       mark, the flush-read guard, bit 11 of a run count and the slot
       look-ahead of columns 1 and 2 (runs/mutants.rst)
   * - Two 1-bit columns of one parity beside a 64-bit column, under the
       top's goal of one entry per cycle
     - 0.996 in ``narrow_columns`` in both revisions, 1.000 under the
       mapping rule
     - Both 1-bit partial words lie in one value SRAM, which owes the reads
       of their pages at each page turn and holds the lane for 37 cycles
       (runs/rate_accounting.rst)
   * - SRAM power of the 128x64 macros in the IR analysis
     - 2.42 mW each, where the statement of work assumes 1.5 mW
     - The sign-off adds only a power above zero to the kit's Liberty,
       which gives every macro 2.42 mW, so the drops are upper bounds (tool
       row in ``signoff/pending``)
   * - Placed cells
     - 187,654 (revision A), 205,870 (revision B) against the planned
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
revisions (6 minutes on this machine), runs the five sign-off runs and the
checks of our own, and ends with the table of verdicts. The release build
took 1 hour 55 minutes on this machine's 15 cores, with sign-off runs of
9, 11, 39, 11 and 36 minutes. It exits with 0 only when every configuration
gives SIGNOFF PASS and every check of our own passes.
