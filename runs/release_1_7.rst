Release 1.7 sign-off
====================

The verdicts and figures of release 1.7 come from one ``make signoff`` at
commit e66c23d, in a clean clone of the repository with an empty build
folder and the specification's lock folder beside it. It started at 05:27,
ran with ``THREADS=8 SIGNOFF_JOBS=14`` on 15 cores with nothing else on the
machine, and exited 2 after 6,899 s (1 hour 55 minutes). Release 1.7
changes no RTL, constraint, layout script or specification. It adds the
case ``held_latency`` to the run ``latency`` of the top testbench, which the
walker's, the top's and revision B's top sign-off runs simulate, so the
whole target ran again.

The clean build
---------------

The target built every level of both revisions from synthesis to GDS and
wrote the hand-off views in about 6 minutes. Every routed DEF is byte for
byte that of releases 1.5 and 1.6:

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

Each run gave the verdict and the figures of release 1.6 to the last digit,
bench times aside. The ``--record`` runs wrote the same figures into
``runs/signoff.csv``, and the clone's copy did not differ from the
committed one. The times are from the reports' file times.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Verdict
     - Setup, hold
     - IR, power
   * - ``ncs_walker``
     - 9 min
     - PASS ``--release``, 29 checks
     - +36.5, +9.0 ps
     - 0.40%, 13.37 mW
   * - ``ncs_lane``
     - 11 min
     - PASS ``--release``, 29 checks
     - +77.6, +9.0 ps
     - 0.38%, 16.98 mW
   * - ``ncs_top``
     - 39 min
     - OPEN, 28 pass; open: goals
     - +159.2, +10.3 ps
     - 1.56%, 84.49 mW
   * - ``ncs_lane_revb``
     - 11 min
     - OPEN, 28 pass; open: mutants (23 of 30, control 15 of 20)
     - +56.7, +9.5 ps
     - 0.46%, 17.78 mW
   * - ``ncs_top_revb``
     - 36 min
     - OPEN, 27 pass; open: levels, goals
     - +159.2, +10.3 ps
     - 1.63%, 87.64 mW

.. code-block:: text

   SIGNOFF PASS ncs_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ncs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ncs_lane_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The goal rows of both tops give 0.825 and 0.798, as in 1.6. The top's
coverage and mutant figures are those of 1.6: 99.9% of lines, 99.8% of
branches, 28 of 30 and 17 of 20 mutants.

The ``latency`` run gave the same lines in the bench of all three runs
that simulate the top testbench, and the same in their gate-level
simulations of the synthesized and routed netlists, each with ``BENCH
PASS``:

.. code-block:: text

   held_latency records 0 to 3: COMMIT_LATENCY held 50, then 30 after the clear
   held_latency records 4 to 7: COMMIT_LATENCY held 50, then 30 after the clear
   held_latency records 8 to 11: COMMIT_LATENCY held 50, then 30 after the clear
   held_latency records 12 to 15: COMMIT_LATENCY held 50, then 30 after the clear
   BENCH PASS

The benches took 29.6 s (walker), 5.0 s (lane), 25.2 s (top), 5.8 s
(revision-B lane) and 22.2 s (revision-B top) of simulation beside the
other checks of their runs, all under the 40 s rule. Release 1.6's build
gave 26.6, 5.2, 26.3, 6.7 and 26.7 s.

Checks of our own
-----------------

The results are those of release 1.6. Ten pass: reset, scan shift through
38,887 flops of revision A and 41,603 of revision B in 8 chains, flat
timing (+40.3 ps of setup in both revisions, +8.0 ps of hold in revision A
and +9.3 ps in revision B, at the fast corner), the clock trees, and
revision A's targets (SLVT 2.1% of 187,654 placed cells) and floorplan.
Revision B's targets and floorplan checks stay open on the lane's 56.3%
against 55% within one point, under their rows in ``signoff/pending``:

.. code-block:: text

   check-targets-revb      open     exit status 2, listed in the pending list
   check-floorplan-revb    open     exit status 2, listed in the pending list

   NOT SIGNED OFF: SIGNOFF PASS in 2 of 5 configurations, 10 of 12 own checks pass, 2 open

Not run here: ``--release`` on the three configurations with open items,
which fail it by rule, and the tool row ``sram_power_128x64`` again, since
the sign-off command is still version 1.6d, with which it was refused
in release 1.6's run (``release_1_6.rst``).
