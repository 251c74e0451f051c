Function checks of the sign-off command
=======================================

Lock, design and bench
----------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench`` passes on every
level. The partitions are tested where they stand, through the top-level
testbench (``ncs_tb.dut.u_walker`` and ``ncs_tb.dut.u_lane0`` to
``u_lane3``). Excerpt of the top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        16 of 16 items passed, 66 s
    figures: bench_leaves_per_cycle=1 bench_entry_latency=12

Before the lane's refill rule the workload read 0.9942 with this method and
0.996 with the longer, commit-to-commit window; both were real, since lane 0
held ``em_ready`` for 430 cycles in the window. After it the window shows no
stall and reads 1.00034 +- 0.00047.

A first partition run failed to build its bench, because each partition's
bench builds the whole top and needs the models of the other partitions'
SRAMs. The design descriptions now list them.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Verdict
   * - ``ncs_top``, first run
     - 22 of 30 (73%)
     - 17 of 20
     - fail
   * - ``ncs_top``, after better tests
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - pass, 665 s
   * - ``ncs_walker``, first run
     - 25 of 30 (83.3%)
     - pass
     - fail, 272 s
   * - ``ncs_walker``, after better tests
     - 26 of 30 (86.7%)
     - 19 of 20
     - pass, 289 s
   * - ``ncs_lane``, first run
     - 25 of 30 (83.3%)
     - 13 of 20 (65%)
     - fail, 378 s
   * - ``ncs_lane``, after better tests
     - 26 of 30 (86.7%)
     - 14 of 20 (70%)
     - pass, 479 s

The top's survivors and the tests that now catch them are in the mutants
record. For the partitions three more tests were added: case
``open_groups`` (records that end inside an optional group with a leaf
missing, then an end step) in run ``nested`` catches an open set that loses
a group after an ordinary step; case ``long_pages`` (1000 records in one
page of a 1-bit column) in run ``flat`` catches a record count that stops
at bit 9; and a ``LANE_STATUS`` read with a page still open, before the
final flush, catches a column that reports itself empty.

Survivors that remain: in the walker, the close and open sets of the schema
lookup and the step preparation on nodes that no case reaches in the way
the mutant needs; in the lane, write deadlines and pace details that move
no port within the drain bound, the header's null count written after the
other bank's header was read, and the page reader's ``lp_first``, which the
top's assembler does not read.
