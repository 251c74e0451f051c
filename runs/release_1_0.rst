Release 1.0 sign-off
====================

The verdicts and figures of release 1.0 come from one ``make signoff`` at
commit a949cec, in a clean clone of the repository with an empty build
folder. This page records how that build went, the command's summary of
each of its five whole runs, and the ``--release`` runs.

The clean build
---------------

The clone was made at commit 0b77809 and ``make handoff`` was started in it
with an empty build folder. It built every level from synthesis to GDS in
11 minutes (walker, lane, top and the revision-B lane, four threads each),
and then stopped: the rule that gave each level's ``final.v`` and
``final.spef`` named ``$(dir`` as a prerequisite, which a build whose files
already existed had never met. Commit 6f5ca93 mended the rule, and ``make
handoff`` then wrote every hand-off view of both revisions in 10 minutes.

The routed DEFs of the clean build are identical, byte for byte, to those
of the build from which the earlier sign-off runs came:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``final.def`` (first 12 digits), both builds
   * - walker
     - 1bc27da1e856
   * - lane
     - 2364aab6f1fa
   * - top
     - 8d135e9e1ba2
   * - revision-B lane
     - 48abe57f7022

The clone was then brought to commit a949cec, whose changes since 6f5ca93
are the revision-B testbench, two model cases, documents and pending rows,
and ``make signoff`` ran there once. Every layout stage found its inputs
unchanged, so the command rebuilt only the patched RTL copy and went on to
the sign-off runs, one at a time with ``-j 12 --record``, and the checks of
our own. The ``--record`` runs of all five configurations left
``runs/signoff.csv`` as it was committed: every figure it records came out
the same.

Revision A
----------

The three runs of ``make signoff`` at a949cec. The walker took 14 minutes,
the lane 27 and the top 71. Each block gives the command's check lines, the
failed items and the start of its figures line.

ncs_walker
----------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  macros       7 of 7 items passed, 73 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  crossings    4 of 4 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  bench        15 of 15 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  corners      11 of 11 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  routing      6 of 6 items passed, 299 s
    PASS  rtl          6 of 6 items passed, 428 s
    PASS  exceptions   3 of 3 items passed, 537 s
    PASS  clocks       10 of 10 items passed, 537 s
    PASS  constrained  19 of 19 items passed, 537 s
    PASS  sdc          20 of 20 items passed, 538 s
    PASS  power        3 of 3 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 734 s
    PASS  drc          3 of 3 items passed, 797 s
            note: the deck ran on 36 of the die's 120 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 801 s
    PASS  mutants      2 of 2 items passed, 850 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=18080 die_area_um2=11639 core_area_um2=11022 cell_area_um2=3280.9 wire_length_um=1.7223e+05 power_mw=10.221 period_ns=1.176 setup_s ...
    SIGNOFF PASS ncs_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ncs_lane
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  crossings    4 of 4 items passed, 214 s
    PASS  macros       11 of 11 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  bench        15 of 15 items passed, 323 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  rtl          6 of 6 items passed, 332 s
    PASS  corners      11 of 11 items passed, 342 s
    PASS  slack        36 of 36 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  routing      6 of 6 items passed, 497 s
    PASS  exceptions   3 of 3 items passed, 760 s
    PASS  constrained  19 of 19 items passed, 760 s
    PASS  clocks       10 of 10 items passed, 760 s
    PASS  sdc          20 of 20 items passed, 761 s
    PASS  drc          3 of 3 items passed, 1068 s
            note: the deck ran on 36 of the die's 154 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1203 s
    PASS  mutants      2 of 2 items passed, 1308 s
    PASS  power        3 of 3 items passed, 1491 s
    PASS  ir           2 of 2 items passed, 1608 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=33650 die_area_um2=14912 core_area_um2=14385 cell_area_um2=5732 wire_length_um=2.6049e+05 power_mw=16.571 period_ns=1.176 setup_sla ...
    SIGNOFF PASS ncs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ncs_top
-------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 106 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  crossings    9 of 9 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   13 of 13 items passed, 197 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  bench        16 of 16 items passed, 203 s
    PASS  corners      11 of 11 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  grid         7 of 7 items passed, 283 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  macros       11 of 11 items passed, 395 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 656 s
    PASS  exceptions   3 of 3 items passed, 777 s
    PASS  clocks       16 of 16 items passed, 916 s
    PASS  constrained  19 of 19 items passed, 918 s
    PASS  sdc          21 of 21 items passed, 986 s
    PASS  power        4 of 4 items passed, 991 s
    PASS  ir           2 of 2 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1632 s
    PASS  lvs          7 of 7 items passed, 2201 s
    PASS  drc          3 of 3 items passed, 4248 s
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_min_leaves_per_cycle: 0.865 (at least 1) [open: 0.865 entries per cycle in testbench run null_columns against 1.0: nulls over four columns of one lane with 8-bit levels cost one lev ...
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=9343 die_area_um2=92765 core_area_um2=91407 cell_area_um2=2940.4 wire_length_um=2.4428e+05 power_mw=79.759 period_ns=1.176 setup_sl ...
    SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Revision B at a949cec
---------------------

``make signoff`` went on to ``make signoff-revb``. Its lane run failed the
design check, because the revision-B bench of commit 7456f7e bound two
checkers into ``ncs_lane`` and its level SRAM, and the sign-off's bench may
not reach inside the design:

::

    FAIL  design       13 of 14 items passed, 228 s
            fail bench/inside: 2 places where the bench reaches inside the design: .../revb/tb/ncs_tb.sv:1594 bind fakeram7_128x64, .../revb/tb/ncs_tb.sv:1601 bind ncs_lane
    OPEN  mutants      1 of 2 items passed, 1336 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ncs_lane_revb (not signed off): 26 passed; failed: design; open: mutants; not applicable: antenna, rebuilt, levels, goals, faults, record

The top's run, which carries the same bench, was stopped in its first
minutes, since it would have failed the same check. Commit 193384b took the
checkers out of the bench and changed nothing else (runs/mutants.rst), and
``make signoff-revb`` ran again in the same clone at that commit. Nothing
that revision A's runs read changed between a949cec and 193384b.

Revision B at 193384b
---------------------

``make signoff-revb`` at commit 193384b, in the same clone. The lane took 26
minutes. ``final_revb_lane.png`` is the revision-B lane after routing, as
``make revb-route`` draws it.

ncs_lane_revb at 193384b
~~~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 81 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  bench        15 of 15 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  macros       11 of 11 items passed, 203 s
    PASS  crossings    4 of 4 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  frozen       3 of 3 items passed, 292 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 310 s
    PASS  corners      11 of 11 items passed, 314 s
    PASS  slack        36 of 36 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 756 s
    PASS  constrained  19 of 19 items passed, 757 s
    PASS  clocks       10 of 10 items passed, 761 s
    PASS  sdc          20 of 20 items passed, 761 s
    PASS  routing      6 of 6 items passed, 778 s
    PASS  rtl          6 of 6 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1171 s
            note: the deck ran on 36 of the die's 154 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1288 s
    OPEN  mutants      0 of 2 items passed, 1417 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/ncs_lane_revb/mutants/mutants.csv [open: revision B's lane draws other  ...
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside); see build/signoff/ncs_lane_revb/mutants/mutants.csv [open: revision B's lane ...
    PASS  power        3 of 3 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1569 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=36853 die_area_um2=14912 core_area_um2=14385 cell_area_um2=6202.5 wire_length_um=2.7949e+05 power_mw=16.914 period_ns=1.176 setup_s ...
    SIGNOFF OPEN ncs_lane_revb (not signed off): 27 passed; open: mutants; not applicable: antenna, rebuilt, levels, goals, faults, record

The top took 67 minutes. Its levels check is open because the revision-B
lane's own run is OPEN, and its goals check on the rate goal under its
pending row.

ncs_top_revb at 193384b
~~~~~~~~~~~~~~~~~~~~~~~

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  crossings    9 of 9 items passed, 130 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  corners      11 of 11 items passed, 262 s
    PASS  bench        16 of 16 items passed, 286 s
    PASS  grid         7 of 7 items passed, 334 s
    PASS  gatesim      24 of 24 items passed, 602 s
    PASS  macros       11 of 11 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 914 s
    PASS  constrained  19 of 19 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 917 s
    PASS  routing      6 of 6 items passed, 923 s
    PASS  sdc          21 of 21 items passed, 975 s
    PASS  power        4 of 4 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  lvs          7 of 7 items passed, 2138 s
    PASS  drc          3 of 3 items passed, 4001 s
            note: the deck ran on 195 of the die's 975 windows; --seed draws others
    OPEN  levels       1 of 2 items passed, 0 s
            fail ncs_lane: build/signoff/ncs_lane_revb/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_min_leaves_per_cycle: 0.944 (at least 1) [open: 0.944 entries per cycle in testbench run null_rates (its null_columns part) against 1.0: in revision B each null still writes the lev ...
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=9343 die_area_um2=92765 core_area_um2=91407 cell_area_um2=2940.4 wire_length_um=2.4428e+05 power_mw=81.199 period_ns=1.176 setup_sl ...
    SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The checks of our own in ``make signoff-revb`` all passed: four-state
reset on the patched RTL and the revision-B netlists, scan shift through
40,294 flops in 8 chains, flat timing across the hierarchy (+40.3 ps setup
at SS, +9.3 ps hold at FF), the clock trees, the targets (SLVT 2.4% of
202,538 placed cells) and the floorplan (lane at 54.6% against 55%).

Runs with ``--release``
-----------------------

At commit 0b77809, whose walker and lane are those of a949cec:

::

    SIGNOFF PASS ncs_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ncs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Both add ``PASS record 16 of 16 items passed``, the comparison with
``runs/signoff.csv``. The other three configurations were not run with
``--release``.
