Hopeite-NCS release 1.5
=======================

Release 1.5 holds both revisions of the block. Revision A is the first
stepping, and revision B the second, whose lanes code the levels of each
column as runs (Hopeite-NCS interface specification, Second stepping:
run-length coded levels). Release 1.5 mends two design faults: revision B's
lane no longer loses a level word, and a schema or column write made during
a core reset, or just after it, is no longer refused. Both need RTL
changes, so the top of both revisions and revision B's lane were laid out
again. The power and IR analysis of every partition now counts the SRAM
power of the statement of work, and the specification states the rate of
nulls over several columns of one lane as a bound, beside the measured
figures at the worst level width. Both revisions share the walker, the top
and the lane's outline and pins, and the chip integration notes cover both.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - RTL
     - ``rtl/``, with the top's register block as of commit 998ba04
     - ``rtl/`` with ``eco/rtl/lane.patch`` (``make revb``)
   * - Testbenches
     - The top testbench (``tb/``) for the walker and the top, the lane
       testbench (``tb/lane/``) for the lane
     - The top testbench patched by ``eco/tb.patch`` for the top, the lane
       testbench with ``+version=2`` for the lane
   * - Layouts
     - ``make route``: walker and lane as of commit 50d62ba, top laid out
       again from its changed netlist on the grid of 8eeb5a1
     - ``make revb-route`` on revision A's lane database, and revision A's
       top with the revision-B lane's views
   * - Hand-off views
     - ``make handoff``, in ``build/walker``, ``build/lane``, ``build/top``
     - ``make handoff-revb``, in ``build/revb_lane``, ``build/revb_top``
   * - Sign-off configurations
     - ``signoff/ncs_walker.toml``, ``ncs_lane.toml``, ``ncs_top.toml``
     - ``signoff/ncs_walker.toml``, ``ncs_lane_revb.toml``,
       ``ncs_top_revb.toml``

Changes since release 1.4
-------------------------

Core reset and register writes
   A register access that waited through a core reset, or came in the first
   ``reg_clk`` cycle after it, started two ``clk`` edges after the release,
   while the idle monitor still held ``idle`` low. A schema or column write
   was then refused, and a STATUS read returned 0x0. The register block
   (``rtl/top/ncs_reg_block.sv``) now starts no access after a core reset
   until it has seen ``idle``, in both revisions. The top testbench's
   ``resets`` run raises STATUS reads and COLUMN and SCHEMA writes at
   ``reg_clk`` edges 3 to 5 of a core reset and at the first edge after
   it, and reads each back with ERROR. It fails on the 1.4 register block.
Revision B's level write queue
   The level port of revision B's lane holds seven words, ``COLUMNS + 1``,
   where it held four. Every level word that is queued or dirty in a column
   needs one write, each entry adds at most one, and the port writes one in
   every cycle with a queued word, so seven always suffice, and six columns
   closing their pages in consecutive cycles need all seven. ``make
   formal-revb`` proves that neither the level port nor the value ports
   overflow, on the whole lane with free inputs, and fails on the four-slot
   lane. CI runs it. ``rule_lane_nulls`` runs in both revision-B
   testbenches, and the rate regression has no listed miss. No rate
   changed. The lane's placement utilization in the frozen outline rose
   from 55.0% to 56.3%.
SRAM power in the IR analysis
   The walker's and the lanes' sign-off configurations add the difference
   between the statement of work's SRAM power and the kit's Liberty, which
   gives every macro 2.42 mW at 850 MHz, so each 256x128 macro counts 4 mW
   and each 256x64 macro 2.5 mW. The sign-off adds only a power above zero,
   so the 128x64 level SRAMs keep 2.42 mW against the 1.5 mW assumed, and
   the drops are upper bounds (tool row in ``signoff/pending``).
Rate of nulls at the worst level width
   The top testbenches measure nulls over three columns of lane 0 with 10
   bits of levels, the widest the column settings allow, as the rate shape
   ``null_levels``: 0.825 entries per cycle in revision A and 0.798 in
   revision B. These are now the lowest rates of both tops, under the
   drain bounds 0.857 and 0.833, and the pending rows give them. The
   specification states ``e / (e + 1)`` as a bound beside what is measured.
Specification
   It now says that ``scan_en`` opens the clock gates whatever ``test_mode``
   is, bounds the latency of an entry that waits behind others, places an
   empty beat in the record that the next ``rec_tlast`` ends, defines
   STATUS bit 2, and says what a requester must do with a request held
   across a register reset.

Verdicts
--------

The verdicts of 1.5 come from one ``make signoff`` at commit 5004f6e, in a
clean clone with an empty build folder (runs/release_1_5.rst). It rebuilt
every level of both revisions from synthesis, with the walker's and
revision A's lane's routed DEFs identical to 1.4's, and ran the five whole
sign-off runs one at a time with ``signoff run signoff/NAME.toml -j 14``.
The walker and the lane, which have no row in ``signoff/pending``, ran with
``--release`` and their own ``--out``. The other three ran with
``--record``. The checks of our own followed, and the table ended the
target.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open or failed
   * - ``ncs_walker``
     - SIGNOFF PASS with ``--release``, 29 checks
     -
   * - ``ncs_lane``
     - SIGNOFF PASS with ``--release``, 29 checks
     -
   * - ``ncs_top``
     - SIGNOFF OPEN, 28 checks pass
     - goals: ``bench_min_leaves_per_cycle`` 0.825 (pending)
   * - ``ncs_lane_revb``
     - SIGNOFF OPEN, 28 checks pass
     - mutants: 23 of 30 over all modules (pending); control 15 of 20 passes
   * - ``ncs_top_revb``
     - SIGNOFF OPEN, 27 checks pass
     - levels (the revision-B lane's run is OPEN), goals:
       ``bench_min_leaves_per_cycle`` 0.798 (pending)

The 29th check of the two ``--release`` runs is ``record``, which found
every main figure within its bar of ``runs/signoff.csv``, whose power
figures of both partitions were recorded with the new SRAM power before the
build. The twelve checks of our own
pass on both revisions: the four-state reset check, scan shift through
every chain (38,887 flops in revision A and 41,603 in revision B, in 8
chains), flat timing (+40.3 ps setup in both, +8.0 ps hold in revision A
and +9.3 ps in revision B), the clock trees, the targets and the
floorplan. The target exited non-zero, because three
configurations are not SIGNOFF PASS.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Nulls that visit three or more columns of one lane in turn, under the
       top's goal of one entry per cycle
     - Revision A: 0.825 in ``null_levels`` with 10-bit levels (bound
       0.857) and 0.865 in ``null_columns`` with 8-bit levels (bound
       0.889). Revision B: 0.798 in ``null_levels`` (bound 0.833), 0.880 in
       ``null_doubles``, 0.928 in ``null_runs`` and 0.957 in
       ``null_columns`` (bounds 0.889, 0.941 and 0.965). Every one of them
       at 1.000 under the mapping rule
     - Each null's level word is written within two cycles, so the level
       SRAM takes a write for every entry, and the page's level reads share
       its single port. The rest of each gap is idle level SRAM cycles at
       each hold of the lane: two at each page turn inside it, two at the
       restart and two while the emit stage is empty
       (runs/rate_accounting.rst).
   * - Revision B, mutants of the lane under the lane testbench
     - 23 of 30 (76.7%, at least 85) and 15 of 20 (75%, at least 70, met)
       in the release build
     - Survivors move the cycle of a queued SRAM write, the reader's done
       mark, the flush-read guard, bit 11 of a run count and the slot
       look-ahead of columns 1 and 2 (runs/mutants.rst)
   * - Two 1-bit columns of one parity beside a 64-bit column, under the
       top's goal of one entry per cycle
     - 0.996 in ``narrow_columns`` in both revisions, 1.000 under the
       mapping rule
     - Both 1-bit partial words lie in one value SRAM, which owes the reads
       of their pages at each page turn and holds the lane for 37 cycles
       (runs/rate_accounting.rst)
   * - SRAM power of the 128x64 macros in the IR analysis
     - 2.42 mW each, where the statement of work assumes 1.5 mW
     - The sign-off adds only a power above zero to the kit's Liberty,
       which gives every macro 2.42 mW, so the drops are upper bounds (tool
       row in ``signoff/pending``)
   * - Placed cells
     - 187,654 (revision A), 205,870 (revision B) against the planned
       118,000
     - The lane's read-ahead and 128-bit page port; layout buffering
   * - SRAM timing
     - Every slack on an SRAM path is an estimate
     - Typical-only SRAM Liberty

Rebuilding
----------

A clean checkout with the tools of ``tools/README.rst``, the ASAP7 platform
under ``$FLOW_HOME`` and the ``signoff`` command rebuilds and signs off both
revisions with::

    make signoff

It builds every level from synthesis and writes the hand-off views of both
revisions (4 minutes on this machine), runs the five sign-off runs and the
checks of our own, and ends with the table of verdicts. The release build
took 1 hour 51 minutes on this machine's 15 cores, with sign-off runs of
8, 9, 34, 11 and 40 minutes. It exits with 0 only when every configuration
gives SIGNOFF PASS and every check of our own passes.
