Mutants on the top level
========================

The sign-off command's mutant check on ``ncs_top`` draws 30 mutants over
all modules and 20 more in control logic. The first run caught 22 of 30
(73%, against 85%) and 17 of 20.

Survivors that a better test now catches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - New test
   * - Walker lookup, open set after a record end names node 59
     - An all-absent record right after a normal one closes a group that
       is not open, so its nulls get the group's def level
     - Case ``full_schema`` (64 nodes) in run ``latency``
   * - Walker null ancestors, leaf test inverted
     - A null of a group's missing leaf takes a wrong def level
     - Case ``full_schema``
   * - Commit tracker, second latency timer busy bit inverted
     - ``COMMIT_LATENCY`` reads too low for back-to-back records
     - Record pairs in run ``latency``, checked against a lower bound
   * - Reset synchronizer, ``reg_clk`` copy of the core reset stuck high
     - ``reg_ack`` can rise while the core is in reset
     - Core reset at every ``clk`` cycle across a register transfer in run
       ``both_resets``

The second run caught 26 of 30 (86.7%) and 17 of 20 (85%), and the check
passed in 665 s with six cores.

Survivors that remain, listed as weaknesses of the testbench:

- Register front end, ``request_level`` stuck at 0 in the start
  condition. A start during a request only captures address and data
  again, which the specification makes the requester hold stable, so we
  found no legal requester that sees it.
- Lane column, level word deadline one cycle early. The word is written at
  slack 1 instead of 0, inside the commit's fixed delay, so no port or
  register changes.
- Lane column, pace counter bit. A column is taken as slow sooner, which
  only moves when it holds the emit bus. A ``wide_list`` variant on that
  column with its rate held to the specification's bound may show it and
  has not been tried.
- Idle monitor, quiet-cycle count. The flush leaves after one quiet cycle
  instead of five. The run ``random_2`` flushes while a record is open and
  did not show it.
- Control survivors: the page assembler's ``lp_valid`` stuck at 1 in one
  word's enable, the walker loop's ``emit_null`` stuck at 1 in its output
  valid, and a constant bit of the lane's pace increment.

After the RTL freeze
--------------------

The freeze's RTL changes (commit tracker, reset bypass, scan joins) moved
the top's draw, and CI found 24 of 30 caught (80%, against 85%). New checks
in the runs ``latency`` and ``core_reset`` (groups of four records under the
latency bounds, a dense stream under a pending flush, a core reset at every
``reg_clk`` cycle of a register transfer in test mode) caught three more,
each seen to fail on a broken copy of the RTL first. The top's whole
sign-off then caught 27 of 30 and 17 of 20; the lane and walker verdicts did
not change (26 of 30 each, 14 and 19 of 20).

Three of the top's draw still survive:

- ``ncs_reg_front.sv``, ``request_level`` stuck at 0 in the start condition.
  The front end may then take the held address and data again while a
  request is pending; the handshake rules hold those pins stable then, so no
  legal requester sees it.
- ``ncs_lane_column.sv``, the level word deadline. It moves only the cycle in
  which a partial level word holding a null is written, inside the commit's
  fixed delay, so no port or register changes.
- ``ncs_lane_column.sv``, the entry pace. It changes back-pressure timing
  alone, and the ``wide_list`` and ``workload`` rates are the same with it.
