Release 1.2 sign-off
====================

The verdicts and figures of release 1.2 come from one ``make signoff`` at
commit d18382c, in a clean clone of the repository with an empty build
folder and the specification's lock folder beside it, started at 15:52 and
run with ``THREADS=8 SIGNOFF_JOBS=14`` on 15 cores with nothing else
running. No design file changed since release 1.1, so this build repeats
1.1's layouts and judges them with the revision-B top bench of shorter
windows, the lane testbench of the second stepping and the release bars.

The clean build
---------------

The target built every level of both revisions from synthesis to GDS and
wrote the hand-off views in 7 minutes. Every routed DEF is identical, byte
for byte, to release 1.1's:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``final.def`` (first 12 digits)
     - Release 1.1
   * - walker
     - 1bc27da1e856
     - 1bc27da1e856
   * - lane
     - 2364aab6f1fa
     - 2364aab6f1fa
   * - top
     - 8d135e9e1ba2
     - 8d135e9e1ba2
   * - revision-B lane
     - bebf68dd9c11
     - bebf68dd9c11

Revision A
----------

The walker and the lane have no row in ``signoff/pending``, so the target
ran both with ``--release`` and its own ``--out``
(``build/signoff/NAME``). Both gave SIGNOFF PASS with 29 checks, the 29th
being ``record``, which found every main figure equal to the one in
``runs/signoff.csv``. The walker took 14 minutes and the lane 14.

``ncs_walker``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 174 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=18080 ...
            power_mw=10.221 period_ns=1.176 setup_slack_ns=0.036471 hold_slack_ns=0.008973
   SIGNOFF PASS ncs_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``ncs_lane``, on the lane testbench:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_leaves_per_cycle=1 synth_cells=33650 die_area_um2=14912 ... power_mw=16.827
            period_ns=1.176 setup_slack_ns=0.077569 hold_slack_ns=0.008988
   SIGNOFF PASS ncs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The walker catches 26 of 30 and 19 of 20 mutants with every line and branch
covered, and the lane 27 of 30 and 17 of 20. The walker's bench, which is
the top bench, took 33.3 s of simulation beside the other checks of its
run, under the bench rule of 40 s.

``ncs_top`` took 54 minutes, nearly all of them in the DRC deck, which ran
beside the other checks, and is OPEN on its rate goal alone, under its pending row. It has a
row in ``signoff/pending``, so the target ran it with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 141 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 3218 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.865 (at least 1) [open: 0.865 entries per cycle in
         testbench run null_columns against 1.0, ...]
   figures: ... power_mw=80.781 period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815
   SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR drop is 1.54%, its bench took 28.6 s of simulation, and it
catches 28 of 30 and 17 of 20 mutants with 99.9% of lines and 99.8% of
branches covered. The missing ``null_columns`` rate is accounted for cycle
by cycle in runs/rate_accounting.rst.

Revision B
----------

``ncs_lane_revb`` took 15 minutes and is OPEN on its mutants alone, now on
the lane testbench of 9100091 with the second stepping's drain ceiling and
the case ``run_close_ahead``. The control bar passes at 15 of 20, where the
1.1 build caught 13; the bar over all modules is still missed at 23 of 30:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 143 s
   PASS  frozen       3 of 3 items passed, 237 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  drc          3 of 3 items passed, 707 s
   OPEN  mutants      1 of 2 items passed, 737 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
   PASS  ir           2 of 2 items passed, 741 s
   figures: bench_leaves_per_cycle=1 synth_cells=37151 ... cell_area_um2=6285.9 ... power_mw=17.074
            period_ns=1.176 setup_slack_ns=0.073563 hold_slack_ns=0.009133 ...
   SIGNOFF OPEN ncs_lane_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Its IR drop is 0.41%, and every line and branch is covered.

``ncs_top_revb`` took 57 minutes and is OPEN on two items: ``levels``,
because the revision-B lane's run is OPEN, and its rate goal under its
pending row. Its bench, with rate windows of about 30,000 entries, took
25.0 s of simulation beside the other checks of the run, and the command no
longer notes the bench rule; in release 1.1 it took 61 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 137 s
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 3153 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail ncs_lane: build/signoff/ncs_lane_revb/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.88 (at least 1) [open: 0.880 entries per cycle in
         testbench run null_rates, its null_doubles shape (a window of 30,000 entries; ...]
   figures: ... power_mw=81.695 period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815 ...
   SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

It catches 27 of 30 and 18 of 20 mutants with every line and branch
covered, as in 1.1, and its IR drop is 1.57%. Its power figure moved from
81.795 to 81.695 mW, because the ``workload`` run, whose activity the power
check reads, now runs the shorter case. The rate lines of its two merged
runs, each shape in its own window:

.. code-block:: text

   RATE null_pairs 1.000
   RATE null_columns 0.957
   RATE null_runs 0.928
   RATE null_doubles 0.880
   FIGURE leaves_per_cycle 0.880
   RATE wide_list 1.000
   RATE run_lists 1.000
   RATE run_lists_6 1.000
   RATE run_lists_4 1.000
   FIGURE leaves_per_cycle 1.000

Checks of our own and the table
-------------------------------

The twelve checks of our own pass. Scan shift ran through 4,180 walker,
7,553 lane and 38,886 top flops in revision A and 8,007 lane and 40,702
top flops in revision B, with no wrong or unknown bit. Flat timing of the
top with its partitions, revision A:

.. code-block:: text

   mode   corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing
   func   slow          40.3        0.0       0      26.7        0.0       0
   func   typical      296.1        0.0       0      15.8        0.0       0
   func   fast         359.8        0.0       0       9.3        0.0       0

and revision B, whose worst slacks at the slow and fast corners are the
same (+40.3 ps setup, +9.3 ps hold). The targets check gives the
revision-B lane 55.0% at placement and 1.8% SLVT over the 204,298 placed
cells of revision B.

The target ended with its table and exited non-zero, after 2 hours 40
minutes:

.. code-block:: text

   configuration           verdict  bars     failed or open
   ncs_walker              PASS     release
   ncs_lane                PASS     release
   ncs_top                 OPEN     normal   open: goals
   ncs_lane_revb           OPEN     normal   open: mutants
   ncs_top_revb            OPEN     normal   open: levels, goals

   own check               result   note
   check-reset             pass
   check-scan              pass
   check-flat-timing       pass
   check-clock-tree        pass
   check-targets           pass
   check-floorplan         pass
   check-reset-revb        pass
   check-scan-revb         pass
   check-flat-timing-revb  pass
   check-clock-tree-revb   pass
   check-targets-revb      pass
   check-floorplan-revb    pass

   NOT SIGNED OFF: SIGNOFF PASS in 2 of 5 configurations, 12 of 12 own checks pass
   make: *** [Makefile:256: signoff] Error 1

The runs that recorded their figures (``ncs_top``, ``ncs_lane_revb``,
``ncs_top_revb``) changed one line of ``runs/signoff.csv``, the revision-B
top's power, which is committed with this record.

Not run here: ``--release`` on the three configurations with open items,
which fail it by rule.
