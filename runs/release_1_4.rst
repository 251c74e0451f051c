Release 1.4 sign-off
====================

The verdicts and figures of release 1.4 come from one ``make signoff`` at
commit a4dc2a2, in a clean clone of the repository with an empty build
folder and the specification's lock folder beside it, started at 01:29 and
run with ``THREADS=8 SIGNOFF_JOBS=14`` on 15 cores. No design file changed
since release 1.3, but the sign-off reads the top testbench, which gained
the ``rate_case`` test, and the specification, whose Drain bound and Level
word writes changed, so the build was run again rather than keeping 1.3's
verdicts. A rate regression of sixteen further schemas ran beside it at
low priority, two runs at a time, for 18 minutes during the layout build
and the walker's run.

The clean build
---------------

The target built every level of both revisions from synthesis to GDS and
wrote the hand-off views in 8 minutes. Every routed DEF is identical, byte
for byte, to releases 1.1 to 1.3:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``final.def`` (first 12 digits)
     - Release 1.3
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
ran both with ``--release`` and its own ``--out`` (``build/signoff/NAME``).
Both gave SIGNOFF PASS with 29 checks, the 29th being ``record``, which
found every main figure within its bar of ``runs/signoff.csv``. The walker
took 13 minutes and the lane 17.

``ncs_walker``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 158 s
   PASS  gatesim      24 of 24 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 691 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=18080 ...
            power_mw=10.22 period_ns=1.176 setup_slack_ns=0.036471 hold_slack_ns=0.008973
   SIGNOFF PASS ncs_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``ncs_lane``, on the lane testbench:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_leaves_per_cycle=1 synth_cells=33650 die_area_um2=14912 ... power_mw=16.827
            period_ns=1.176 setup_slack_ns=0.077569 hold_slack_ns=0.008988
   SIGNOFF PASS ncs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The walker catches 26 of 30 and 19 of 20 mutants with every line and branch
covered, and the lane 27 of 30 and 17 of 20, as in 1.3. The walker's bench,
which is the top bench with its nine rate shapes, took 33.2 s of simulation
beside the other checks of its run, under the bench rule of 40 s, and the
lane's 8.0 s. Every figure equals 1.3's.

``ncs_top`` took 55 minutes, most of them in the DRC deck, which ran beside
the other checks, and is OPEN on its rate goal alone, under its pending row.
It has a row in ``signoff/pending``, so the target ran it with
``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 191 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 3329 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.865 (at least 1) [open: 0.865 entries per cycle in
         testbench run null_columns against 1.0, the lowest of the nine rate shapes; ...]
   figures: ... power_mw=80.778 period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815
   SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR drop is 1.54%, its bench took 24.0 s of simulation, and it
catches 28 of 30 and 17 of 20 mutants with 99.9% of lines and 99.8% of
branches covered. Its rate lines, each shape in its own window:

.. code-block:: text

   RATE wide_columns 1.000
   RATE narrow_columns 0.996
   RATE narrow_columns_spread 1.000
   FIGURE leaves_per_cycle 0.996
   RATE null_columns 0.865
   RATE null_columns_spread 1.000
   RATE lane_bursts 1.000
   FIGURE leaves_per_cycle 0.865

``workload``, ``wide_list`` and ``null_pairs`` print 1.000 each, as in
1.3.

Revision B
----------

``ncs_lane_revb`` took 33 minutes and is OPEN on its mutants alone, as in
1.3: 23 of 30 over all modules, under the bar of 85%, and 15 of 20 in
control logic, over its bar of 70%. Its lane testbench did not change. The
level write queue overflow that the rate regression found (run record Rate
regression on random schemas) is not among the lane testbench's cases, so
this run does not see it.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1262 s
   OPEN  mutants      1 of 2 items passed, 1293 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
   PASS  ir           2 of 2 items passed, 1571 s
   figures: bench_leaves_per_cycle=1 synth_cells=37151 ... cell_area_um2=6285.9 ... power_mw=17.074
            period_ns=1.176 setup_slack_ns=0.073563 hold_slack_ns=0.009133 ...
   SIGNOFF OPEN ncs_lane_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

``ncs_top_revb`` took 78 minutes and is OPEN on two items, as in 1.3:
``levels``, because the revision-B lane's run is OPEN, and its rate goal
under its pending row. Its bench took 35.7 s of simulation beside the other
checks of the run, under the bench rule of 40 s (31.5 s in 1.3):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 193 s
   PASS  gatesim      24 of 24 items passed, 663 s
   PASS  ir           2 of 2 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 4667 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail ncs_lane: build/signoff/ncs_lane_revb/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.88 (at least 1) [open: 0.880 entries per cycle in
         testbench run null_rates, its null_doubles shape (a window of 30,000 entries; ...]
   figures: ... power_mw=81.693 period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815 ...
   SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

It catches 27 of 30 and 18 of 20 mutants with every line and branch
covered, and its IR drop is 1.57%. The rate lines of its two runs with
listed shapes are those of 1.3:

.. code-block:: text

   RATE null_pairs 1.000
   RATE null_columns 0.957
   RATE null_runs 0.928
   RATE null_doubles 0.880
   RATE null_columns_spread 1.000
   RATE null_runs_spread 1.000
   RATE null_doubles_spread 1.000
   RATE lane_bursts 1.000
   FIGURE leaves_per_cycle 0.880
   RATE wide_columns 1.000
   RATE narrow_columns 0.996
   RATE narrow_columns_spread 1.000
   FIGURE leaves_per_cycle 0.996

Every listed shape of revision B reads 1.000 with its leaves placed by the
mapping rule, and the listed shapes keep their figures. Neither revision-B
run contains the rate regression's failing cases, so both verdicts stand
beside revision B's listed misses and not in place of them.

Checks of our own and the table
-------------------------------

The twelve checks of our own pass. Scan shift ran through 4,180 walker,
7,553 lane and 38,886 top flops in revision A and 8,007 lane and 40,702
top flops in revision B, with no wrong or unknown bit. Flat timing of the
top with its partitions gives +40.3 ps setup and +9.3 ps hold at the
worst corners in both revisions, as in 1.3. The targets check gives 1.8%
SLVT over the 204,298 placed cells of revision B and 55.0% for its lane at
placement.

The target ended with its table and exited non-zero, after 3 hours 29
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
``ncs_top_revb``) left ``runs/signoff.csv`` unchanged, because every
figure equals 1.3's.

Not run here: ``--release`` on the three configurations with open items,
which fail it by rule.
