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

