Runs
====

One row for each level of each run that decided something. Slack is at the
slow corner with ideal clocks: synthesis's own estimate where synthesis is the
last stage, else estimated wires after detailed placement, with the worst
slack in parentheses where it is positive. Hold is as reported before any
clock tree or hold repair. Area is cells and macros as placed, the top's with
its partitions. Cells are placed cells without taps, or synthesized cells
where no placement follows. Nothing has been routed yet, so no overflow or DRC
count exists. The records give the details.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - Trial synthesis, COLUMNS 8, ``make synth-*`` (``trial_synthesis.rst``)
     - walker
     - synthesis
     - -74.1
     - -3,166
     -
     -
     -
     -
     - 18,119
   * -
     - lane
     - synthesis
     - 0 (+0.6)
     - 0
     -
     -
     -
     -
     - 29,540
   * -
     - top
     - synthesis
     - -31.1
     - -498
     -
     -
     -
     -
     - 9,591
   * - Trial placement, COLUMNS 6, ``make place`` (``trial_placement.rst``)
     - walker
     - detailed placement
     - 0 (+105.0)
     - 0
     - +2.6
     -
     -
     - 5,972
     - 19,261
   * -
     - lane
     - detailed placement
     - 0 (+133.9)
     - 0
     - -7.9
     -
     -
     - 5,728
     - 24,976
   * -
     - top
     - detailed placement
     - 0 (+102.7)
     - 0
     - +16.0
     -
     -
     - 60,654
     - 11,208
   * - Lane throughput fix, ``make place`` (``trial_placement.rst``)
     - lane
     - detailed placement
     - 0 (+132.6)
     - 0
     - -8.0
     -
     -
     - 5,783
     - 25,505
   * - Lane reader bound, ``make place`` from empty (``trial_placement.rst``)
     - walker
     - detailed placement
     - 0 (+105.0)
     - 0
     - +2.6
     -
     -
     - 5,972
     - 19,261
   * -
     - lane
     - detailed placement
     - 0 (+103.4)
     - 0
     - -8.1
     -
     -
     - 5,766
     - 25,243
   * -
     - top
     - detailed placement
     - 0 (+107.3)
     - 0
     - +16.0
     -
     -
     - 60,662
     - 11,308
   * - CI flow from empty, ``make ci-flow`` and ``ci-equivalence`` (``ci_flow.rst``)
     - lane
     - global placement, proved equal
     -
     -
     -
     -
     -
     -
     - 24,145
   * - CI flow, eight broken inputs (``ci_flow.rst``)
     - lane
     - failed, as meant
     -
     -
     -
     -
     -
     -
     -
   * - Early sign-off on the placed DEFs (``early_signoff.rst``)
     - walker, lane
     - PARTIAL with port entries, else FAIL
     -
     -
     -
     -
     -
     -
     -
   * -
     - top
     - PARTIAL
     -
     -
     -
     -
     -
     -
     -
