Sign-off report excerpts
========================

Short excerpts of the whole sign-off runs of the first full pass, from
``signoff run signoff/NAME.toml -j 6 --record`` on the layouts of commit 127fb43
(see ``first_full_pass.rst``). Each block is the command's summary, with the
figures line.

ncs_lane
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  crossings    2 of 2 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 448 s
    PASS  corners      11 of 11 items passed, 449 s
    PASS  slack        36 of 36 items passed, 450 s
    PASS  rtl          6 of 6 items passed, 621 s
    PASS  exceptions   3 of 3 items passed, 739 s
    PASS  constrained  19 of 19 items passed, 739 s
    PASS  clocks       10 of 10 items passed, 739 s
    PASS  sdc          20 of 20 items passed, 739 s
    PASS  equiv        6 of 6 items passed, 830 s
    PASS  routing      6 of 6 items passed, 959 s
    PASS  power        3 of 3 items passed, 987 s
    PASS  bench        15 of 15 items passed, 995 s
    PASS  coverage     3 of 3 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  macros       11 of 11 items passed, 1149 s
    PASS  gatesim      24 of 24 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  mutants      2 of 2 items passed, 1576 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=24145 die_area_um2=11620 core_area_um2=11158 cell_area_um2=4340.8 wire_length_um=1.7609
    SIGNOFF PASS ncs_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

ncs_walker
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  corners      11 of 11 items passed, 235 s
    PASS  routing      6 of 6 items passed, 253 s
    PASS  placement    4 of 4 items passed, 256 s
    PASS  rtl          6 of 6 items passed, 293 s
    PASS  crossings    2 of 2 items passed, 328 s
    PASS  grid         7 of 7 items passed, 468 s
    PASS  exceptions   3 of 3 items passed, 592 s
    PASS  constrained  19 of 19 items passed, 593 s
    PASS  clocks       10 of 10 items passed, 593 s
    PASS  sdc          20 of 20 items passed, 593 s
    PASS  macros       7 of 7 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 695 s
    PASS  power        3 of 3 items passed, 751 s
    PASS  ir           2 of 2 items passed, 845 s
    PASS  bench        15 of 15 items passed, 901 s
    PASS  gatesim      24 of 24 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=18080 die_area_um2=11602 core_area_um2=11019 cell_area_um2=3403.9 wire_length_um=1.6879
    SIGNOFF PASS ncs_walker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


ncs_top
-------

On the layouts of commit 320f0b3.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 102 s
    PASS  crossings    6 of 6 items passed, 159 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  corners      11 of 11 items passed, 257 s
    PASS  grid         7 of 7 items passed, 419 s
    PASS  bench        16 of 16 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 453 s
    PASS  macros       11 of 11 items passed, 586 s
    PASS  routing      6 of 6 items passed, 858 s
    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  exceptions   3 of 3 items passed, 1176 s
    PASS  constrained  19 of 19 items passed, 1207 s
    PASS  clocks       16 of 16 items passed, 1207 s
    PASS  sdc          21 of 21 items passed, 1226 s
    PASS  power        4 of 4 items passed, 1797 s
    PASS  mutants      2 of 2 items passed, 1936 s
    PASS  ir           2 of 2 items passed, 2088 s
    PASS  lvs          7 of 7 items passed, 2573 s
    FAIL  drc          3 of 4 items passed, 5041 s
            fail rule/V6.S.1-2-3: 22183 of 'Min. spacing between V6 : 45nm' at (192.71, 7.83) in ncs_top, (192.78, 7.83) in ncs_top, (192.85, 7.83) in ncs_top a
    FAIL  levels       0 of 2 items passed, 0 s
            fail ncs_walker: no run of its own has judged this GDS; see 'signoff help levels'
            fail ncs_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12 synth_cells=9455 die_area_um2=78398 core_area_um2=77155 cell_area_um2=3142.3 wire_length_um=2.2633e
    SIGNOFF FAIL ncs_top (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
