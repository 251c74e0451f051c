CI flow and its checks
======================

CI builds the lane from its RTL through global placement (``make ci-flow``),
then proves the last netlist of that flow equal to the RTL (``make
ci-equivalence``). ``make ci-flow`` must fail on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
We broke each of these once on purpose, each in a scratch copy of the tree
with its own empty build folder, and saw the target fail. The same was done
for the equivalence check and for ``scripts/check_floorplan.py``.

Run time
--------

From an empty build folder, with the default four threads, on the commit
"Lane reader: read the close-event queue only within its twelve entries":

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Result
   * - ``make ci-flow``
     - 37 s
     - pass, lane utilization 51.7% at global placement
   * - ``make ci-equivalence``
     - 18 s
     - pass, proved equal with ``scan_en`` held at 0

Together that is under a minute of the 20 that CI aims at.

Since the lane outline is frozen, the lane floorplan no longer needs the
walker's synthesis, so CI synthesizes the lane alone.

Unconnected supply on every scan flop
-------------------------------------

The first fault was a real one. The scan flop swap runs after the power grid
and makes each flop anew, so none of the new scan flops had its VDD and VSS
pins on a net: 5,326 flops in the lane, with no supply in the placed DEF. The
old check ran ``check_power_grid -floorplanning`` only, which looks at the
grid and macros and not at cells, so CI passed.

We added a check to the global placement stage that fails on any supply pin
of a cell or macro without a net, and ran ``global_connect`` again after the
swap. In a scratch copy without that ``global_connect``, whose lane had
5,366 flops, the new check stops the stage::

    10732 supply pins are unconnected, such as {cfg_ack$_SDFF_PP0_/VDD} {cfg_ack$_SDFF_PP0_/VSS} ...
    make: *** [Makefile:76: build/lane/global_place.odb] Error 1

.. list-table::
   :header-rows: 1

   * - Lane, global placement
     - Before
     - After
   * - scan flops without supply (base lane)
     - 5,326
     - 0
   * - ``make ci-flow``
     - passed
     - passes, and fails when the connection is taken out

Faults and what stopped them
----------------------------

.. list-table::
   :header-rows: 1

   * - Condition
     - Fault put in the scratch copy
     - Where the target failed
   * - unconstrained endpoint
     - output delays of ``lp_*`` deleted from ``constraints/ncs_lane.sdc``
     - global placement: ``constraints leave gaps``, 72 unconstrained endpoints listed in ``global_place_constraints.txt``
   * - constraint that matches nothing
     - ``em_lane*`` (a walker port) added to the lane's emit bus input delay
     - after global placement: ``lane: constraints name objects that the netlist lacks``
   * - illegal macro (overlap)
     - level SRAM moved onto the western value SRAM in ``flow/floorplan.py``
     - floorplan: macro placement refused the overlap
   * - illegal macro (outside the core)
     - level SRAM moved to x = 0.216 um, inside the core margin
     - floorplan: macro placement refused it
   * - illegal macro (turned)
     - western value SRAM placed R0 instead of MY
     - floorplan targets: ``FAIL lane: u_value_sram0.u_macro is N, not FN``
   * - unconnected supply
     - ``global_connect`` after the scan swap taken out of ``flow/floorplan.tcl``
     - global placement: ``10732 supply pins are unconnected``
   * - netlist not equal to the RTL
     - one AND2 of ``build/lane/global_place.v`` turned into an OR2
     - ``make ci-equivalence`` failed after 2 min, naming the cone of the value SRAM's write enable

The macro checks of the global placement stage itself (inside the core, on
the manufacturing grid, no overlap) were not reached by these faults, since
macro placement already refuses the first and third in the floorplan. The
placer's own messages for each fault are in ``tools/README.rst``.

Floorplan check on a bad layout
-------------------------------

The floorplan check's bad-input DEF is gone from ``tests/cases``, so we made
one from the placed lane (``build/lane/place.def`` after ``make place``):
``u_value_sram1.u_macro`` turned from N to E, and the flop ``cfg_ack`` moved to
7 um from the east edge and 10.8 um from the north edge, inside the notch. The
copy went to ``build/bad_floorplan/lane/place.def`` and was not committed.

::

    $ python3 scripts/check_floorplan.py --build build/bad_floorplan lane
    FAIL lane: u_value_sram1.u_macro is E, not N
    FAIL lane: notch holds cell cfg_ack$_SDFF_PP0_
    $ echo $?
    1
    $ python3 scripts/check_floorplan.py --build build lane
    pass lane: utilization 51.4%

Not checked
-----------

The macro checks inside the global placement stage were not seen to fail
alone, as said above. The equivalence check compares functional mode only
(``scan_en`` at 0), on chains that are not stitched yet.

While the lane's page reader still read past the end of its 12-entry
close-event queue, the RTL gave x at those reads. The check could then prove
equality only by letting those x match any value (23 s), and gave no answer
within 15 minutes when the netlist had to agree with every value of them.
Since the reads were bounded in the RTL ("Lane reader: read the close-event
queue only within its twelve entries"), it proves the strict form in 17 s, and
the flow keeps that form.

Whole CI run
------------

``bash .ci/run`` in a fresh clone, with an empty home folder and the
specification's lock folder beside it, ended with ``ci: 11 passed, 0
failed`` in 13 min 21 s. The three levels' function checks with mutants ran
side by side (top 793 s of mutants, walker 287 s, lane 418 s) while the
model tests, the lane through global placement, its equivalence proof,
synthesis of walker and top, the three early checks and the floorplan check
ran.

Whole CI run on 15 cores
------------------------

``.ci/run`` gives each side-by-side step a share of ``nproc`` threads: a
fifth to the flow chain and the rest to the function runs, weighted by their
mutants (top 4, lane with the second stepping 3, walker and lane 2 each,
revision-B top 1, in twelfths). On this machine that is 3 threads for the
chain and 4, 3, 2, 2 and 1 for the function runs, 15 in all. The model tests
of both steppings run side by side inside the chain.

In a fresh clone of commit f1543f1 with an empty home folder, on the whole
machine with nothing else running, it ended with ``ci: 14 passed, 0
failed in 1004 s`` (16 min 47 s wall time by ``/usr/bin/time``, 915% of a
core). The 1.1 dry run of the same checks, less the second stepping's model
tests, took 1 h 26 min on two cores. The longest steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Wall time (s)
   * - ``ncs_top`` function checks (mutants 849 s)
     - 4
     - 851
   * - ``ncs_walker`` function checks
     - 2
     - 695
   * - ``ncs_lane`` function checks
     - 2
     - 668
   * - ``ncs_lane_revb`` function checks (OPEN on its pending mutants)
     - 3
     - 668
   * - Early ``ncs_lane`` (constraints at global placement)
     - 3
     - 429
   * - Floorplan targets (walker and lane to views, top floorplan)
     - 3
     - 182
   * - ``ncs_walker`` and ``ncs_top`` early checks
     - 3
     - 134 and 108
   * - Model tests of both steppings
     - 2
     - 59

The flow chain, at 1004 s, is the longest path. The early ``ncs_lane`` check
spends its time in one timing session, so its three threads do not
shorten it.

A second run in the same way, in a fresh clone of 03e354c after the release
1.2 records, ended with ``ci: 14 passed, 0 failed in 1029 s`` (17 min 13 s).

Release 1.3 run
---------------

In a fresh clone of commit 20760ce with an empty home folder, started at
niceness 15 beside the release build's ``make signoff``, CI ended with
``ci: 14 passed, 0 failed in 1470 s`` (24 min 35 s). The ``ncs_top``
function checks took 1293 s (mutants 1122 s) and the walker's 1124 s,
against 851 s and 695 s in the whole-machine run above. The top testbench
now runs four more rate shapes and the machine was shared, and we did not
repeat the run on an idle machine.

A second run, in a fresh clone of 247e3b9 after the release 1.3 records, on
the whole machine with nothing else running, ended with ``ci: 14 passed, 0
failed in 1058 s`` (17 min 43 s). The ``ncs_top`` function checks took
887 s and the walker's 721 s, against 851 s and 695 s before the new rate
shapes, and the flow chain stayed the longest path.

Release 1.4 run
---------------

CI now also runs the rate regression (``make rate-regression``, 262 runs of
the top testbenches of both revisions), two runs at a time beside the
function checks, so 17 threads share the 15 cores. In a fresh clone of
commit 13a01b3 with an empty home folder, on the whole machine with
nothing else running, it ended with ``ci: 15 passed, 0 failed in 1146 s``
(19 min 10 s wall time, 972% of a core). The commits after it up to the
release change documents and the queue probe only, which CI does not run.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Wall time (s)
   * - ``ncs_top`` function checks
     - 4
     - 947
   * - ``ncs_walker`` function checks
     - 2
     - 790
   * - ``ncs_lane`` function checks
     - 2
     - 736
   * - ``ncs_lane_revb`` function checks (OPEN on its pending mutants)
     - 3
     - 717
   * - Rate regression, beside the function checks
     - 2
     - 525
   * - Early ``ncs_lane``
     - 3
     - 455
   * - Floorplan targets
     - 3
     - 261

The regression ended with ``rate regression: PASS, 0 failures, 2 listed
misses``, the two revision-B cases that lose level words
(runs/rate_regression.rst). The flow chain is still the longest path. The
whole run took 88 s longer than at 247e3b9, and against the run at f1543f1
in the first table the model tests took 91 s rather than 59 s, the early
``ncs_lane`` check 455 s rather than 429 s and the floorplan step 261 s
rather than 182 s, while the regression wrote its cases and ran beside
them.

At 438abc4, on a clean clone with an empty home folder, with nothing else
on the machine, ``.ci/run`` passed all 16 steps in 849 s (14 min 12 s in
all, with the packages). The new step, the proof that no write queue of
revision B's lane overflows, took 87 s in the flow chain. The function run
of ``ncs_top`` was the longest step at 837 s, the regression ended with
``rate regression: PASS, 0 failures, 0 listed misses`` after 393 s, and
``ncs_lane_revb`` ended OPEN on its listed mutants, which CI counts as
passed.

At 793f833, on a clean clone with an empty home folder, ``.ci/run`` passed
all 17 steps in 987 s (16 min 30 s in all, with the packages). The new
step, the null scan, ran its 256 cases two at a time after the rate
regression, beside the function runs, and took 326 s; it ended with
``null scan: PASS, 0 failures, 0 listed misses`` at about 740 s, before
the function run of ``ncs_top``, which was again the longest step at
941 s. The regression ended PASS with no listed miss after 413 s. For
the first ten minutes of this run a two-thread ``signoff run --only
power,ir`` of the lane ran beside it on the same machine, so the function
runs' times, 941 s for ``ncs_top`` against 837 s at 438abc4, are upper
bounds.

At e66c23d, which adds the ``held_latency`` case to the run ``latency``, on
a clean clone with an empty home folder and nothing else on the machine,
``.ci/run`` passed all 17 steps in 871 s (14 min 34 s in all, with the
packages). The function run of ``ncs_top`` was the longest step at 859 s,
then those of ``ncs_walker`` (656 s), ``ncs_lane_revb`` (606 s, OPEN on its
listed mutants, which CI counts as passed) and ``ncs_lane`` (576 s). The
regression ended PASS with no listed miss after 377 s, and the null scan
with ``null scan: PASS, 0 failures, 0 listed misses`` after 259 s.
