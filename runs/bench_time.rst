Revision-B top bench time
=========================

Revision B's top bench ran its twelve runs in 61 s of simulation in the
release 1.1 sign-off, over the bench rule of 40 s. Per run, the time went
almost all into the rate windows: ``list_rates`` and ``null_rates`` each
simulate four windows of about 110,000 entries, and ``workload`` and
``wide_columns`` one each. Loading a case takes 0.2 to 0.4 s and the reset
and ramp phases are short, so only shorter windows could help. A window of
the first stepping's bench needs more than 106,000 entries to show 1.000,
because each end is placed between two reads of ``RECORDS_COMMITTED`` 51
cycles apart.

The revision-B bench now bounds each end from every read of the case. A read
is timed by the edge that raises its request, and records commit no faster
than one entry per cycle, give or take two cycles of write merging, so a read
long before or after a commit still bounds it. The ends are then known to
about 4 cycles and a window of 30,000 entries resolves 1.000 from 0.999
(design plan, Verification, Rate windows of the second stepping). The rate
cases are the first records of the long ones, written by ``eco/cases.py``,
and the window skips 24 records at each end instead of 8 so that enough reads
lie outside it. The committed cases and the first stepping's bench are
unchanged.

Times
-----

Both columns come from ``signoff run signoff/ncs_top_revb.toml --only
design,bench -j 4`` after ``make revb``: before at 142b975
(``build/so_bench_before``), after at 53564a5 (``build/so_bench``). Times are
the simulator's wall time of each run with four runs in parallel.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
     - Simulated, before / after (us)
   * - ``flat``
     - 0.98
     - 1.27
     - 42 / 42
   * - ``deep_empty``
     - 0.59
     - 0.47
     - 17 / 17
   * - ``nested``
     - 0.41
     - 0.35
     - 12 / 12
   * - ``random_1``
     - 0.72
     - 0.44
     - 15 / 15
   * - ``random_2``
     - 0.69
     - 0.56
     - 18 / 18
   * - ``list_rates``
     - 17.45
     - 4.05
     - 526 / 163
   * - ``workload``
     - 5.37
     - 1.30
     - 139 / 44
   * - ``latency``
     - 2.91
     - 2.24
     - 101 / 101
   * - ``resets``
     - 2.20
     - 1.96
     - 76 / 76
   * - ``wide_columns``
     - 7.08
     - 1.03
     - 139 / 42
   * - ``null_rates``
     - 19.84
     - 4.58
     - 589 / 189
   * - ``run_rules``
     - 1.95
     - 0.96
     - 42 / 42
   * - Total (``rtl_simulation_s``)
     - 60.1
     - 19.2
     -

.. code-block:: text

   before:
   PASS  bench        16 of 16 items passed, 70 s
           note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   after:
   PASS  bench        16 of 16 items passed, 60 s
   figures: bench_leaves_per_cycle=1 bench_entry_latency=12

The bench stage itself includes about 40 s of building the simulator. A
first trial skipped 8 records as before and took 17.9 s, but few reads then
lay outside the window, ``workload``'s ends were known to only 23 cycles and
it showed 0.999. The wider skip costs about 1 s. That trial also showed that
the first read of a chain reaches the core a ``reg_clk`` cycle sooner than
the reads that follow it, which crossed the bounds of ``wide_columns``, so
the first read now only starts the chain. The first stepping's bench, measured
the same way at 53564a5, takes 26.4 s for ``ncs_top`` and 23.6 s for
``ncs_walker`` (the same bench, through the top), both within the rule.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Shape
     - Before: entries, rate
     - After: entries, rate
     - Figure, before / after
   * - ``workload``
     - 113,252, 1.00034 +/- 0.00047
     - 31,058, 0.99990 +/- 0.00029
     - 1.000 / 1.000
   * - ``wide_columns``
     - 115,902, 0.99986 +/- 0.00046
     - 32,778, 0.99994 +/- 0.00024
     - 1.000 / 1.000
   * - ``wide_list``
     - 109,952, 1.00003 +/- 0.00048
     - 29,952, 0.99993 +/- 0.00027
     - 1.000 / 1.000
   * - ``run_lists``
     - 109,320, 0.99984 +/- 0.00048
     - 31,120, 0.99994 +/- 0.00026
     - 1.000 / 1.000
   * - ``run_lists_6``
     - 109,320, 0.99984 +/- 0.00048
     - 31,120, 0.99997 +/- 0.00026
     - 1.000 / 1.000
   * - ``run_lists_4``
     - 109,320, 0.99985 +/- 0.00048
     - 31,120, 0.99995 +/- 0.00027
     - 1.000 / 1.000
   * - ``null_pairs``
     - 115,010, 1.00009 +/- 0.00046
     - 30,182, 0.99995 +/- 0.00025
     - 1.000 / 1.000
   * - ``null_columns``
     - 115,052, 0.95755 +/- 0.00042
     - 30,312, 0.95750 +/- 0.00041
     - 0.958 / 0.957
   * - ``null_runs``
     - 109,902, 0.92689 +/- 0.00041
     - 32,778, 0.92792 +/- 0.00024
     - 0.927 / 0.928
   * - ``null_doubles``
     - 108,990, 0.88055 +/- 0.00038
     - 29,988, 0.88019 +/- 0.00080
     - 0.881 / 0.880

The run's figure, the lowest shape, is 0.880 in ``null_rates`` against 0.881
before, and the top's headline figure from ``workload`` stays 1.000.

The three null figures move by 0.001 because the short window sees only the
first 30,000 entries of a shape whose rate is not even along the case. The
new bench run on the long cases of ``null_runs`` and ``null_doubles`` gives
0.92705 +/- 0.00012 and 0.88060 +/- 0.00014, which agrees with the old
figures, so the end placement is not the cause. The commit reads of those
runs show that ``null_runs`` runs at about 0.930 over its first 9,000 entries
(0.941 near entry 5,000) and at 0.9268 after that, and that ``null_doubles``
alternates between 0.8837 and 0.8777 in stretches of about 9,000 entries, of
which its short window holds about three. ``null_columns`` moves by 0.00005, across
a rounding edge.

Failing input
-------------

A copy of the testbench offered the records of ``run_lists_4`` with a gap
before 1% of the beats, in ``list_rates``, and failed it:

.. code-block:: text

   run_lists_4: 31120 entries of records 25 to 802 in 31191.0 cycles +/- 9.0, 0.99772 +/- 0.00029 entries per cycle
   ERROR at 162340.000 ns: run_lists_4: 0.99801 entries per cycle, under 0.999
   RATE run_lists_4 0.998
   FIGURE leaves_per_cycle 0.998

The shape lost 71 cycles. With the old end placement, its 53 cycles of
uncertainty would have put the upper bound at 0.9994 for this window and the
check would have passed, which is why the window could not be shortened
without the new bounds.

Unchecked
---------

The bounds take the fastest rate as one entry per cycle at the emit stage and
at most two cycles of write merging, from the interface specification. The
commit tracker counts a commit a fixed number of edges after the emit stage,
so the allowance is not used in this design, but the bench does not rely on
that. A shape below one entry per cycle gains little from reads far from its
ends, so ``null_doubles`` keeps 31 cycles of uncertainty (0.0008). The gatesim
and mutant checks, which repeat these runs, were not run for this change.

Release 1.3: rate shapes of the mapping rule
--------------------------------------------

Both top testbenches gained the listed rate shapes under the host's mapping
rule and the narrow-column shape, six shapes in revision B and four in
revision A. Revision B's new shapes are short cases like the others and
added about 4 s. Revision A's first try kept its old windows and gave the
new shapes long cases of 110,000 entries, as the old windows need. That
took 30.9 s alone and up to 37.2 s beside other work, too near the rule.
The first stepping's testbench now bounds its window ends from every read
as revision B's does, so its four new cases hold about 33,000 entries. The
five long cases keep their length, and their figures move only in the
fifth digit (``null_columns`` 0.86466 to 0.86469).

Each column is ``signoff run signoff/NAME.toml --only design,bench -j 4``
at commit d5318b7, one configuration at a time on an otherwise idle
machine (``build/so_t13_top``, ``so_t13_top_revb``, ``so_t13_walker``).
Times are the simulator's wall time of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ncs_top`` (s)
     - ``ncs_walker`` (s)
     - ``ncs_top_revb`` (s)
   * - ``flat``
     - 0.78
     - 1.09
     - 1.03
   * - ``deep_empty``
     - 0.42
     - 0.35
     - 0.38
   * - ``nested``
     - 0.28
     - 0.33
     - 0.26
   * - ``random_1``
     - 0.40
     - 0.33
     - 0.34
   * - ``random_2``
     - 0.41
     - 0.46
     - 0.47
   * - ``wide_list`` (revision B: ``list_rates``)
     - 2.88
     - 3.63
     - 3.99
   * - ``workload``
     - 3.09
     - 3.17
     - 1.05
   * - ``latency``
     - 1.25
     - 1.34
     - 2.04
   * - ``resets``
     - 1.62
     - 1.60
     - 1.65
   * - ``wide_columns``
     - 4.99
     - 5.73
     - 3.13
   * - ``null_columns`` (revision B: ``null_rates``)
     - 5.21
     - 5.47
     - 7.96
   * - ``null_pairs`` (revision B: ``run_rules``)
     - 2.99
     - 3.20
     - 1.19
   * - Total (``rtl_simulation_s``)
     - 24.3
     - 26.7
     - 23.5

All three stay within the 40 s rule. The same runs before the change took
21.2 s for ``ncs_top`` at 1aad667 and 19.2 s for ``ncs_top_revb`` at
53564a5. Beside another sign-off run and the model's tests, the first run of
``ncs_top`` with long new cases took 47.0 s, so the margin matters in the
release build, where the bench runs beside other checks.

Release 1.5 added the rate shape ``null_levels`` (24,000 entries) to both
tops, ``rule_lane_nulls`` (16,000 entries, cut from 33,000 because its
bursts recur every few records) to revision B's, and register accesses
during core resets to both ``resets`` runs. Alone, under the load of other
short runs, ``ncs_top_revb``'s twelve runs took 20.4 s before and 25.4 s
after, one at a time, and the simulated time grew by 3.9% in revision A and
8.9% in revision B. In the release build the benches took 22.5 s (walker),
21.3 s (top) and 28.4 s (revision-B top) beside the other checks of their
runs (``release_1_5.rst``).
