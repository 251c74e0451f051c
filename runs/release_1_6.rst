Release 1.6 sign-off
====================

The verdicts and figures of release 1.6 come from one ``make signoff`` at
commit 0e64f10, in a clean clone of the repository with an empty build
folder and the specification's lock folder beside it. It started at 17:17,
ran with ``THREADS=8 SIGNOFF_JOBS=14`` on 15 cores with nothing else on the
machine, and exited 2 after 7,083 s (1 hour 58 minutes). Release 1.6
changes no RTL, constraint or layout script. It changes the
specification's rate sentences, the pending rows and revision B's lane
utilization target, which the sign-off and the checks of our own read, so
the whole target ran again.

The clean build
---------------

The target built every level of both revisions from synthesis to GDS and
wrote the hand-off views in about 6 minutes. Every routed DEF is byte for
byte that of release 1.5:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``final.def`` (first 12 digits)
   * - walker
     - 1bc27da1e856
   * - lane
     - 2364aab6f1fa
   * - top
     - 9b99821b2dc9
   * - revision-B lane
     - d96fb5b3642c

Sign-off runs
-------------

Each run gave the verdict and the figures of release 1.5 to the last
digit, with two exceptions. The bench times differ, and the goal rows'
text is the new one. The ``--record`` runs wrote the same figures into
``runs/signoff.csv``, and the clone's copy did not differ from the
committed one.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Verdict
     - Setup, hold
     - IR, power
   * - ``ncs_walker``
     - 10 min
     - PASS ``--release``, 29 checks
     - +36.5, +9.0 ps
     - 0.40%, 13.37 mW
   * - ``ncs_lane``
     - 12 min
     - PASS ``--release``, 29 checks
     - +77.6, +9.0 ps
     - 0.38%, 16.98 mW
   * - ``ncs_top``
     - 36 min
     - OPEN, 28 pass; open: goals
     - +159.2, +10.3 ps
     - 1.56%, 84.49 mW
   * - ``ncs_lane_revb``
     - 12 min
     - OPEN, 28 pass; open: mutants (23 of 30, control 15 of 20)
     - +56.7, +9.5 ps
     - 0.46%, 17.78 mW
   * - ``ncs_top_revb``
     - 37 min
     - OPEN, 27 pass; open: levels, goals
     - +159.2, +10.3 ps
     - 1.63%, 87.64 mW

.. code-block:: text

   SIGNOFF PASS ncs_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ncs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_min_leaves_per_cycle: 0.825 (at least 1) [open: 0.825 entries per cycle in testbench run null_columns, its null_levels shape, ...]
   SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ncs_lane_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_min_leaves_per_cycle: 0.798 (at least 1) [open: 0.798 entries per cycle in testbench run null_rates, its null_levels shape, ...]
   SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Both tops' rate lines are those of release 1.5: in revision A
``null_levels`` 0.825, ``null_columns`` 0.865 and ``narrow_columns`` 0.996,
in revision B ``null_levels`` 0.798, ``null_doubles`` 0.880, ``null_runs``
0.928, ``null_columns`` 0.957 and ``narrow_columns`` 0.996, and 1.000 in
every other shape.

The benches took 26.6 s (walker), 5.2 s (lane), 26.3 s (top), 6.7 s
(revision-B lane) and 26.7 s (revision-B top) of simulation beside the
other checks of their runs, all under the 40 s rule. Release 1.5's build
gave 22.5, 5.0, 21.3, 6.3 and 28.4 s.

Checks of our own
-----------------

Ten pass, as in release 1.5: reset, scan shift through 38,887 flops of
revision A and 41,603 of revision B in 8 chains, flat timing (+40.3 ps of
setup in both revisions, +8.0 ps of hold in revision A and +9.3 ps in
revision B, at the fast corner), the clock trees, and revision A's targets
(SLVT 2.1% of 187,654 placed cells) and floorplan. Revision B's targets and
floorplan checks now hold the lane to 55% within one point, and both fail
on its 56.3%:

.. code-block:: text

   lane    utilization at place                 56.3%                                    55% +- 1       fail
   FAIL lane: utilization 56.3% against 55%

The pending rows ``check-targets-revb`` and ``check-floorplan-revb`` list
them with their cause, so the table shows them open:

.. code-block:: text

   check-targets-revb      open     exit status 2, listed in the pending list
   check-floorplan-revb    open     exit status 2, listed in the pending list

   NOT SIGNED OFF: SIGNOFF PASS in 2 of 5 configurations, 10 of 12 own checks pass, 2 open

The table's rule was tried on made-up results before the build: with
``check-targets-revb`` passing under its row it printed ``fail  passes, but
the pending list has a row for it``, and a failed check without a row
stayed ``fail``; the script exited 1.

Tool row tried again
--------------------

The row ``sram_power_128x64`` was tried again after the build, with sign-off
version 1.6d: a copy of ``signoff/ncs_lane.toml`` with
``macro_mw.fakeram7_128x64 = -0.923`` added, run with ``--only power,ir``
on the release build's lane, stopped both checks after 602 s with the same
refusal, so the row stands:

.. code-block:: text

   ERROR power        0 of 1 items passed, 602 s
           error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

Not run here: ``--release`` on the three configurations with open items,
which fail it by rule.
