Sign-off of the final layouts
=============================

Excerpts of the whole sign-off runs on the final layouts of commit 50d62ba
(``make route``), run one at a time with ``signoff run signoff/NAME.toml -j
12 --record``. The walker ran at commit aa195c1 and the lane at 1c05ffa,
both with the bench of ea21cc6. Between 50d62ba and those commits no RTL,
constraint or layout file of the base changed, only files of revision B. Each block is the command's summary with its
figures line. The checks of our own on the same layouts are in
``closure.rst``.

ncs_walker
----------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  macros       7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  rtl          6 of 6 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  bench        15 of 15 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 182 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  corners      11 of 11 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  routing      6 of 6 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 442 s
    PASS  constrained  19 of 19 items passed, 443 s
    PASS  clocks       10 of 10 items passed, 443 s
    PASS  sdc          20 of 20 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  power        3 of 3 items passed, 663 s
    PASS  ir           2 of 2 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 742 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12
        synth_cells=18080 die_area_um2=11639 core_area_um2=11022
        cell_area_um2=3280.9 wire_length_um=1.7223e+05 power_mw=10.221
        period_ns=1.176 setup_slack_ns=0.036471 hold_slack_ns=0.008973
        timed_endpoints=21564 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ncs_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ncs_lane
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  crossings    4 of 4 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  corners      11 of 11 items passed, 195 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  lvs          7 of 7 items passed, 228 s
    PASS  bench        15 of 15 items passed, 258 s
    PASS  macros       11 of 11 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  exceptions   3 of 3 items passed, 491 s
    PASS  constrained  19 of 19 items passed, 492 s
    PASS  clocks       10 of 10 items passed, 492 s
    PASS  sdc          20 of 20 items passed, 492 s
    PASS  routing      6 of 6 items passed, 706 s
    PASS  drc          3 of 3 items passed, 748 s
    PASS  gatesim      24 of 24 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  power        3 of 3 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12
        synth_cells=33650 die_area_um2=14912 core_area_um2=14385
        cell_area_um2=5732 wire_length_um=2.6049e+05 power_mw=16.571
        period_ns=1.176 setup_slack_ns=0.077569 hold_slack_ns=0.008988
        timed_endpoints=38537 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ncs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ncs_top
-------

The run at commit 8eeb5a1, on the top rebuilt with M8 and M9 at 10.8 um.
The one open item is the rate goal under its pending row.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 97 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  crossings    9 of 9 items passed, 122 s
    PASS  rtl          6 of 6 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  corners      11 of 11 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  macros       11 of 11 items passed, 334 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  gatesim      24 of 24 items passed, 482 s
    PASS  clocks       16 of 16 items passed, 799 s
    PASS  constrained  19 of 19 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 802 s
    PASS  sdc          21 of 21 items passed, 838 s
    PASS  power        4 of 4 items passed, 842 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  lvs          7 of 7 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 4156 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    fail bench_min_leaves_per_cycle: 0.865 (at least 1) [open: 0.865 entries per cycle in testbench run null_columns against 1.0: nulls over four columns  ...
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12
        synth_cells=9343 die_area_um2=92765 core_area_um2=91407
        cell_area_um2=2940.4 wire_length_um=2.4428e+05 power_mw=79.759
        period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815
        timed_endpoints=24541 exceptions=10 excepted_endpoints=1120
        max_delays_ns=17.176
    SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

ncs_lane_revb
-------------

Revision B's lane, on its layout from ``make revb-route`` (commit 944776c's
scripts, base lane of 50d62ba). The first whole run, at commit 1db8e1d,
failed on mutants alone (24 of 30 and 11 of 20). The pending row for them
went in at cce361a, and the run was repeated there:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 81 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  macros       11 of 11 items passed, 242 s
    PASS  crossings    4 of 4 items passed, 250 s
    PASS  bench        15 of 15 items passed, 256 s
    PASS  frozen       3 of 3 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  corners      11 of 11 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  routing      6 of 6 items passed, 508 s
    PASS  exceptions   3 of 3 items passed, 746 s
    PASS  constrained  19 of 19 items passed, 747 s
    PASS  clocks       10 of 10 items passed, 747 s
    PASS  sdc          20 of 20 items passed, 748 s
    PASS  drc          3 of 3 items passed, 1049 s
    PASS  rtl          6 of 6 items passed, 1242 s
    PASS  gatesim      24 of 24 items passed, 1318 s
    OPEN  mutants      0 of 2 items passed, 1432 s
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/ncs/build6/signoff/ncs_lane_revb/mutants/mutants.csv [open: ...
    fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 1 set aside); see /var/cache/ncs/build6/signoff/ncs_lane_revb/mutants/m ...
    PASS  power        3 of 3 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 1568 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12
        synth_cells=36853 die_area_um2=14912 core_area_um2=14385
        cell_area_um2=6202.5 wire_length_um=2.7949e+05 power_mw=16.914
        period_ns=1.176 setup_slack_ns=0.061022 hold_slack_ns=0.00942
        timed_endpoints=40297 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN ncs_lane_revb (not signed off): 27 passed; open: mutants; not applicable: antenna, rebuilt, levels, goals, faults, record

ncs_top_revb
------------

Revision B's top, the top of 8eeb5a1 with the revision-B lane's views and
merged GDS, run at commit 276f811. It failed crossings because its
configuration lacked the shift-mode reset entry that ``ncs_top.toml`` got at
commit 9d14b9f. The entry was added afterwards, and ``--only crossings``
then passed 9 of 9. No whole run followed it. Levels is open because the
revision-B lane's run is OPEN, and goals on the null shape's 0.944.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 71 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 82 s
    PASS  design       14 of 14 items passed, 130 s
    FAIL  crossings    7 of 8 items passed, 154 s
    fail unlisted/shift: 345 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reset.u_register_sync.u_sync.stage1 (reg_clk), rst_n (asy ...
    PASS  placement    4 of 4 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  corners      11 of 11 items passed, 318 s
    PASS  grid         7 of 7 items passed, 411 s
    PASS  bench        16 of 16 items passed, 432 s
    PASS  coverage     3 of 3 items passed, 445 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  exceptions   3 of 3 items passed, 1027 s
    PASS  clocks       16 of 16 items passed, 1030 s
    PASS  gatesim      24 of 24 items passed, 1031 s
    PASS  constrained  19 of 19 items passed, 1055 s
    PASS  sdc          21 of 21 items passed, 1073 s
    PASS  macros       11 of 11 items passed, 1083 s
    PASS  power        4 of 4 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  lvs          7 of 7 items passed, 2227 s
    PASS  drc          3 of 3 items passed, 4209 s
    OPEN  levels       1 of 2 items passed, 0 s
    fail ncs_lane: build/signoff/ncs_lane_revb/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 3 items passed, 0 s
    fail bench_min_leaves_per_cycle: 0.944 (at least 1) [open: 0.944 entries per cycle in testbench run null_rates (its null_columns part) against 1.0: in ...
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12
        synth_cells=9343 die_area_um2=92765 core_area_um2=91407
        cell_area_um2=2940.4 wire_length_um=2.4428e+05 power_mw=81.199
        period_ns=1.176 setup_slack_ns=0.1068 hold_slack_ns=0.009815
        timed_endpoints=24541 exceptions=10 excepted_endpoints=1120
        max_delays_ns=17.176
    SIGNOFF FAIL ncs_top_revb (not signed off): 26 passed; failed: crossings; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

::

    PASS  crossings    9 of 9 items passed, 71 s
    SIGNOFF PARTIAL ncs_top_revb (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
