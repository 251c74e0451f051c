Hopeite-NCS release 1.4
=======================

Release 1.4 holds both revisions of the block. Revision A is the first
stepping, and its RTL and layouts are those of release 1.0. Revision B is
the second stepping, whose lanes code the levels of each column as runs
(Hopeite-NCS interface specification, Second stepping: run-length coded
levels), and its RTL and layouts are those of release 1.1. Release 1.4
changes no design file of either revision. It runs the host's mapping rule
and the drain bound's two exceptions on seeded random schemas in both
revisions, in CI, and traces the narrow-column shape at other widths. The
regression found that revision B's lane can lose a level word, under the
mapping rule too, which stands as a listed miss. Both revisions share the
walker, the top and the lane's outline and pins, and the chip integration
notes cover both.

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

Changes since release 1.3
-------------------------

No RTL, constraint, floorplan, layout script or layout of either revision
changed: ``git diff`` between 1.3 (20760ce) and 1.4 is empty under
``rtl/``, ``constraints/``, ``flow/`` and ``eco/rtl/``.

Rate regression
   ``make rate-regression`` draws eight random schemas from seeds 1 to 8
   (``model/rate_schemas.py``), writes four record sets of about 33,000
   entries for each (random, mostly null, long lists, mixed), and places
   every set by the mapping rule and by three mappings against it: six
   leaves to a lane in node order, the busiest six leaves in one lane, and
   the narrow leaves beside a 64-bit leaf. Each case runs on both
   revisions' top testbenches with its own window and RATE line, under the
   rule against 0.999 and otherwise against a floor from the drain bound.
   The drain bound's two listed streams and one directed stream run with
   them. At 4fe17a5 all 256 random-schema cases read 1.000, and no stream
   outside the two exceptions was found under one entry per cycle. CI runs
   the regression beside the function checks (runs/rate_regression.rst).
Revision B's level write queue
   The regression found that revision B's level write queue of four slots
   overflows and loses a level word when several nulls of one lane, each
   starting a new level word while the word before holds an unwritten
   entry, come in consecutive cycles. The random case ``s4_mixed_busiest``
   and the directed ``rule_lane_nulls``, which meets the mapping rule,
   fail revision B's testbench and pass revision A's. With no RTL change in
   this release, both are listed misses, and the specification no longer
   says that a null costs at most one level write.
Top testbench
   A ``rate_case`` test runs one rate case of any folder (``+case``,
   ``+floor``, ``+cases``), which the regression and the rate accounting
   use. The sign-off runs are unchanged.
Narrow columns at other widths
   ``make rate-accounting`` also traces two 8-bit and two 16-bit columns of
   one parity, and two 1-bit columns of different parity, beside a 64-bit
   column. All take one entry per cycle in both revisions, because the SRAM
   that holds both partial words changes every 24 or 12 cycles or the
   words lie in different SRAMs, and the specification's Drain bound says
   so (runs/rate_accounting.rst, Other widths and parities).

Verdicts
--------

The verdicts of 1.4 come from one ``make signoff`` at commit a4dc2a2, in a
clean clone with an empty build folder (runs/release_1_4.rst). No design
file changed, but the sign-off reads the top testbench and the
specification, which changed, so the build was run again. It rebuilt
every level of both revisions from synthesis, with every routed DEF
identical to 1.3's, and ran the five whole sign-off runs one at a time with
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
every main figure within its bar of ``runs/signoff.csv``. The twelve checks of our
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
       ``null_doubles`` (bounds 0.965, 0.941 and 0.889). Every one of them
       at 1.000 under the mapping rule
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
   * - Two 1-bit columns of one parity beside a 64-bit column, under the
       top's goal of one entry per cycle
     - 0.996 in ``narrow_columns`` in both revisions, 1.000 under the
       mapping rule
     - Both 1-bit partial words lie in one value SRAM, which owes the reads
       of their pages at each page turn and holds the lane for 37 cycles
       (runs/rate_accounting.rst)
   * - Revision B loses a level word when several nulls of one lane,
       each starting a new level word, come in consecutive cycles
     - ``s4_mixed_busiest`` and ``rule_lane_nulls`` fail revision B's top
       testbench, listed misses of ``make rate-regression``
     - The level write queue of four slots takes a left-behind word for
       each such null while the nulls' own writes hold the level SRAM. It
       needs about ten slots, or a hold term on its fill
       (runs/rate_regression.rst)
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
revisions (8 minutes on this machine), runs the five sign-off runs and the
checks of our own, and ends with the table of verdicts. The release build
took 3 hours 29 minutes on this machine's 15 cores, with sign-off runs of
13, 17, 55, 33 and 78 minutes, while a rate regression at low priority
shared the machine for its first 18 minutes. It exits with 0 only when every
configuration gives SIGNOFF PASS and every check of our own passes.
