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

The revision-B top's run and the checks of our own were still running when
this page was first committed.
