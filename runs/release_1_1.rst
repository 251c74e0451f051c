Release 1.1 sign-off
====================

The verdicts and figures of release 1.1 come from one ``make signoff`` at
commit ac0248b, in a clean clone of the repository with an empty build
folder, started at 10:45 and run with ``THREADS=8 SIGNOFF_JOBS=14`` on 15
cores with nothing else running. This page records the build, the command's
summary of each whole run and the table that ends the target.

The clean build
---------------

The target built every level of both revisions from synthesis to GDS and
wrote the hand-off views in 11 minutes. The routed DEFs are identical, byte
for byte, to those of the working build, and revision A's to release 1.0's:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``final.def`` (first 12 digits)
     - Release 1.0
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
     - 48abe57f7022 (release 1.0's second stepping)

Revision A
----------

The walker took 15 minutes and the lane 19.

``ncs_walker``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  ir           2 of 2 items passed, 942 s
   figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=18080 ...
            power_mw=10.221 period_ns=1.176 setup_slack_ns=0.036471 hold_slack_ns=0.008973
   SIGNOFF PASS ncs_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ncs_lane``, the first whole run on the lane testbench, whose twelve runs
reach every line and branch and 27 of 30 and 17 of 20 mutants:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 960 s
         note: survivor 0 (all): rtl/lane/ncs_lane_reader.sv:471: u_reader.side_done[0] stuck at 0 ...
         note: survivor 3 (all): rtl/lane/ncs_lane_write_port.sv:111: '!slot_grant[j]' inverted ...
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_leaves_per_cycle=1 synth_cells=33650 die_area_um2=14912 ... power_mw=16.827
            setup_slack_ns=0.077569 ...
   SIGNOFF PASS ncs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's 28th check is ``goals``, the locked outline goal on
``die_area_um2`` (14,912 um2 against 14,800 to 15,000). Its power figure,
16.8 mW, now comes from the lane testbench's ``workload`` run rather than
the top's.

``ncs_top`` took 71 minutes, 70 of them in the DRC deck, and is OPEN on its
rate goal alone, under its pending row:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  drc          3 of 3 items passed, 4178 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.865 (at least 1) [open: 0.865 entries per cycle
         in testbench run null_columns against 1.0, ...]
   figures: ... power_mw=80.781 period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815
   SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR drop came out at 1.54%, against 1.52% in release 1.0, because
the lane's power figure, which the top's analysis takes for each lane, now
comes from the lane testbench's activity.

Revision B
----------

``ncs_lane_revb`` took 19 minutes and is OPEN on its mutants alone. The
frozen comparison with the base lane's DEF passes, and so do the notch's
routing and the DRC deck:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  frozen       3 of 3 items passed, 278 s
   PASS  slack        36 of 36 items passed, 293 s
   PASS  routing      6 of 6 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 765 s
   PASS  drc          3 of 3 items passed, 814 s
   OPEN  mutants      0 of 2 items passed, 853 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside) [open: ...]
   PASS  ir           2 of 2 items passed, 917 s
   figures: bench_leaves_per_cycle=1 synth_cells=37151 ... cell_area_um2=6285.9 ... power_mw=17.074
            period_ns=1.176 setup_slack_ns=0.073563 hold_slack_ns=0.009133 ...
   SIGNOFF OPEN ncs_lane_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

``ncs_top_revb`` took 58 minutes and is OPEN on two items: ``levels``,
because the revision-B lane's run is OPEN, and its rate goal under its
pending row. Its bench ran the ten rate shapes in two merged runs and took
61 s, over the bench rule's 40 s, which the command notes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 187 s
         note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 3451 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail ncs_lane: build/signoff/ncs_lane_revb/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.881 (at least 1) [open: 0.881 entries per cycle in
         testbench run null_rates, its null_doubles shape, ...]
   figures: ... power_mw=81.795 period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815 ...
   SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The rate lines of its two merged runs:

.. code-block:: text

   RATE null_pairs 1.000
   RATE null_columns 0.958
   RATE null_runs 0.927
   RATE null_doubles 0.881
   FIGURE leaves_per_cycle 0.881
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
top with its partitions gives the same worst slacks in both revisions:

.. code-block:: text

   mode   corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing
   func   slow          40.3        0.0       0      26.7        0.0       0
   func   fast         356.7        0.0       0       9.3        0.0       0

The targets check gives the revision-B lane 55.0% at placement, in the
frozen outline, and 1.8% SLVT over the 204,298 placed cells of revision B.

The target ended with its table and exited non-zero, after 3 hours 16
minutes:

.. code-block:: text

   configuration           verdict  failed or open
   ncs_walker              PASS
   ncs_lane                PASS
   ncs_top                 OPEN     open: goals
   ncs_lane_revb           OPEN     open: mutants
   ncs_top_revb            OPEN     open: levels, goals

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
   make: *** [Makefile:252: signoff] Error 1

Not run here: ``--release`` on ``ncs_lane``, which has no open item, and on
the three configurations that have one. ``--release`` on ``ncs_walker``
ran at 76aa7f4 and gave SIGNOFF PASS with 29 checks.

