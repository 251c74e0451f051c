Release 1.5 sign-off
====================

The verdicts and figures of release 1.5 come from one ``make signoff`` at
commit 5004f6e, in a clean clone of the repository with an empty build
folder and the specification's lock folder beside it, started at 14:16 and
run with ``THREADS=8 SIGNOFF_JOBS=14`` on 15 cores, with nothing else on
the machine. Release 1.5 changes the RTL of the top's register block, in
both revisions, and of revision B's lane, so the top and the revision-B
lane were laid out again from synthesis, and the whole sign-off ran on
every level.

Two faults and their fixes
--------------------------

A register access that waited through a core reset, or came in the first
``reg_clk`` cycle after it, started two ``clk`` edges after the release,
while the idle monitor still held ``idle`` low for about eight more
cycles. A schema or column write was refused and a STATUS read returned
0x0. The top testbench's ``resets`` run now raises such accesses, and at
1.4's register block (``signoff run signoff/ncs_top.toml --only bench``
with the new testbench) it fails:

.. code-block:: text

   ERROR at 86423.064 ns: STATUS 00000000 after a  read 002 from reg_clk edge 3 of core reset, expected idle alone
   ERROR at 86590.000 ns: ERROR after a write 901 from reg_clk edge 3 of core reset: read 00000001 at 003, expected 00000000 (mask 00000001)
   ERROR at 86650.000 ns: register after a write 901 from reg_clk edge 3 of core reset: read 00000000 at 901, expected 0000018d (mask ffffffff)

The register block now keeps a flag that the core reset clears and
``idle`` sets, and starts no access before it. The run passes in both
revisions in the release build.

Revision B's level write queue of four words overflowed when nulls of one
lane, each starting a new level word, came in consecutive cycles, and lost
a level word (Rate regression on random schemas, which gives the trace and
the mend). It now holds seven words, ``make formal-revb`` proves that no
write queue of the lane overflows, and ``rule_lane_nulls`` runs in both
revision-B testbenches. On the four-slot lane the top testbench stops on
``no_queue_overflow`` in that case.

The clean build
---------------

The target built every level of both revisions from synthesis to GDS and
wrote the hand-off views in 4 minutes. The walker's and revision A's lane's
routed DEFs are byte for byte those of release 1.4, and the top and the
revision-B lane are new:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of ``final.def`` (first 12 digits)
     - Release 1.4
   * - walker
     - 1bc27da1e856
     - 1bc27da1e856
   * - lane
     - 2364aab6f1fa
     - 2364aab6f1fa
   * - top
     - 9b99821b2dc9
     - 8d135e9e1ba2
   * - revision-B lane
     - d96fb5b3642c
     - bebf68dd9c11

The top's flow gives +79.3 ps of setup and +10.7 ps of hold after routing,
with no overflow and no router marker, and its ECO stage swapped no cell.
The revision-B lane gives +42.3 and +9.6 ps, with no marker, and 56.3%
placement utilization in the frozen outline, where it had 55.0%.

SRAM power
----------

Before the build, ``signoff run --only power,ir --record`` on the walker
and the lane wrote their new power figures into ``runs/signoff.csv``, with
``power.macro_mw`` set to the difference between the statement of work's
SRAM power and the kit's Liberty figure of 2.42 mW per macro. A negative
difference for the 128x64 macros was refused:

.. code-block:: text

   error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

so those keep 2.42 mW, and the row ``sram_power_128x64`` in
``signoff/pending`` says so. The walker's macros now count 8.08 mW (4.8 mW
before) and a lane's 7.70 mW.

Revision A
----------

The walker and the lane have no row in ``signoff/pending``, so the target
ran both with ``--release``. Both gave SIGNOFF PASS with 29 checks, the
29th being ``record``. The walker took 8 minutes and the lane 9.

``ncs_walker``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  power        3 of 3 items passed, 381 s
   PASS  ir           2 of 2 items passed, 433 s
   PASS  mutants      2 of 2 items passed, 437 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=13.366 period_ns=1.176 setup_slack_ns=0.036471 hold_slack_ns=0.008973
   SIGNOFF PASS ncs_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``ncs_lane``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 115 s
   PASS  gatesim      24 of 24 items passed, 429 s
   PASS  power        3 of 3 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 487 s
   PASS  ir           2 of 2 items passed, 549 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=16.979 period_ns=1.176 setup_slack_ns=0.077569 hold_slack_ns=0.008988
   SIGNOFF PASS ncs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The walker's IR drop is 0.40% at 13.4 mW and the lane's 0.38% at 17.0 mW.
The walker catches 26 of 30 and 19 of 20 mutants and the lane 27 of 30 and
17 of 20, with every line and branch covered.

``ncs_top`` took 34 minutes, most of them in the DRC deck, which ran beside
the other checks, and is OPEN on its rate goal alone:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 140 s
   PASS  power        4 of 4 items passed, 683 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  levels       2 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.825 (at least 1) [open: 0.825 entries per cycle in
         testbench run null_columns, its null_levels shape, ...]
   SIGNOFF OPEN ncs_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Its setup slack is +159.2 ps and hold +10.3 ps, where 1.4's top gave
+106.8 and +9.8. The IR drop is 1.56% at 84.5 mW (1.54% at 80.8 mW
before). It catches 28 of 30 and 17 of 20 mutants with 99.9% of lines and
99.8% of branches covered. Its rate lines:

.. code-block:: text

   RATE null_columns 0.865
   RATE null_columns_spread 1.000
   RATE lane_bursts 1.000
   RATE null_levels 0.825
   RATE null_pairs 1.000
   RATE wide_columns 1.000
   RATE narrow_columns 0.996
   RATE narrow_columns_spread 1.000
   RATE wide_list 1.000
   RATE workload 1.000

Revision B
----------

``ncs_lane_revb`` took 11 minutes and is OPEN on its mutants alone, 23 of
30 and 15 of 20, as before the mend. Its ``frozen`` check passes with the
base lane's pins, pin order and outline. Its setup slack is +56.7 ps (+73.6
before), hold +9.5 ps, and the IR drop 0.46% at 17.8 mW.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 119 s
   PASS  frozen       3 of 3 items passed, 200 s
   PASS  power        3 of 3 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 561 s
   PASS  ir           2 of 2 items passed, 633 s
   OPEN  mutants      1 of 2 items passed, 639 s
   SIGNOFF OPEN ncs_lane_revb (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

``ncs_top_revb`` took 40 minutes and is OPEN on its levels, because the
revision-B lane's run is OPEN, and on its rate goal:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 160 s
   PASS  power        4 of 4 items passed, 549 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 2373 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail ncs_lane: build/signoff/ncs_lane_revb/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
         fail bench_min_leaves_per_cycle: 0.798 (at least 1) [open: 0.798 entries per cycle in
         testbench run null_rates, its null_levels shape, ...]
   SIGNOFF OPEN ncs_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its IR drop is 1.63% at 87.6 mW, and it catches 27 of 30 and 18 of 20
mutants with every line and branch covered. Every rate shape reads as
before the mend, ``null_levels`` and ``rule_lane_nulls`` are new:

.. code-block:: text

   RATE null_pairs 1.000            RATE null_levels 0.798
   RATE null_columns 0.957          RATE null_columns_spread 1.000
   RATE null_runs 0.928             RATE null_runs_spread 1.000
   RATE null_doubles 0.880          RATE null_doubles_spread 1.000
   RATE lane_bursts 1.000           RATE rule_lane_nulls 1.000
   RATE wide_columns 1.000          RATE narrow_columns 0.996
   RATE narrow_columns_spread 1.000 RATE wide_list 1.000
   RATE run_lists 1.000             RATE run_lists_6 1.000
   RATE run_lists_4 1.000           RATE workload 1.000

Bench times
-----------

The benches took 22.5 s (walker), 5.0 s (lane), 21.3 s (top), 6.3 s
(revision-B lane) and 28.4 s (revision-B top) of simulation beside the
other checks of their runs, all under the 40 s rule. Release 1.4's build
gave 33.2, 8.0, 24.0 and 35.7 s for the walker, lane, top and revision-B
top.

Checks of our own
-----------------

All twelve pass. Scan shift ran through 38,887 flops of revision A and
41,603 of revision B in 8 chains, with no wrong or unknown bit. Flat timing
of the top with its partitions gives +40.3 ps of setup in both revisions
and +8.0 ps of hold in revision A and +9.3 ps in revision B, both at the
fast corner. The targets check gives an SLVT share of 2.1% of 187,654
placed cells in revision A and 1.6% of 205,870 in revision B, and holds the
revision-B lane at 56.3% in the frozen outline against 56% within one
point. The target ended with:

.. code-block:: text

   NOT SIGNED OFF: SIGNOFF PASS in 2 of 5 configurations, 12 of 12 own checks pass

and exited non-zero after 1 hour 51 minutes, which it must while three
configurations are not SIGNOFF PASS.

Not run here: ``--release`` on the three configurations with open items,
which fail it by rule.
