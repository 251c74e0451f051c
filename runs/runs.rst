Runs
====

One row for each level of each run that decided something. Up to placement,
slack is at the slow corner with ideal clocks: synthesis's own estimate where
synthesis is the last stage, else estimated wires after detailed placement,
with the worst slack in parentheses where it is positive, and hold is as
reported before any clock tree or hold repair. For routed runs, slack and
hold are the flow's own figures on extracted wires after routing, at the slow
and fast corners with propagated clocks, in the layout mode that leaves
``scan_en`` and ``test_mode`` free (so a path from ``scan_en`` can show that
sign-off never times). Overflow is the global router's overflowing gcells
after repair, DRC the detailed router's markers. Area is cells and macros as
placed, the top's with its partitions. Cells are placed cells without taps
and fillers, or synthesized cells where no placement follows. The records
give the details, and the sign-off verdicts are in ``first_full_pass.rst``.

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
   * - First routed partitions, before the port budget fix (``first_full_pass.rst``)
     - lane
     - routed
     - -87.5
     - -6,447
     - -6.0
     - 0
     - 0
     - 6,100
     - 29,277
   * -
     - walker
     - routed
     - -73.7
     - -4,430
     - -11.6
     - 0
     - 0
     - 6,218
     - 21,743
   * - First top global route (``first_full_pass.rst``)
     - top
     - global route, stopped
     - -
     - -
     - -
     - 8,354
     - -
     - -
     - 15,039
   * - Full pass to GDS, ``make route`` at commit 320f0b3 (``first_full_pass.rst``)
     - walker
     - routed, GDS
     - 0 (+2.4)
     - 0
     - +8.6
     - 0
     - 0
     - 6,274
     - 22,619
   * -
     - lane
     - routed, GDS
     - -8.2 (``scan_en`` to a clock gate, not timed at sign-off)
     - -44
     - +9.1
     - 0
     - 0
     - 6,155
     - 29,911
   * -
     - top
     - routed, GDS
     - 0 (+106.3)
     - 0
     - +7.9
     - 0
     - 0
     - 61,444 (die 78,400)
     - 21,097 (163,360 with partitions)
   * - Walker with the scan order by leaf and the ECO stage (``closure.rst``)
     - walker
     - routed, GDS
     - -0.5 (-15.8 before the ECO)
     - -0.5
     - +9.9
     - 0
     -
     -
     - 21,278
   * - First trial of the page redesign (``closure.rst``)
     - top
     - global route
     - stopped, GRT-0116
     -
     -
     - about 360 gcells
     -
     -
     -
   * - Second trial, lane pins on the west edge (``closure.rst``)
     - walker
     - routed, GDS
     - 0 (+37.6)
     - 0
     - +9.3
     - 0
     -
     -
     - 20,968
   * -
     - lane
     - routed, GDS
     - 0 (+68.7)
     - 0
     - +9.6
     - 0
     -
     -
     - 37,410
   * -
     - top
     - global route
     - 0 (+26.3)
     - 0
     - +10.1
     - 0
     -
     -
     - 18,772
   * - Final layouts, ``make route`` at commit 50d62ba (``closure.rst``)
     - walker
     - routed, GDS
     - 0 (+37.6)
     - 0
     - +9.3
     - 0
     - 0
     - 6,157
     - 20,968
   * -
     - lane
     - routed, GDS
     - 0 (+54.7)
     - 0
     - +9.9
     - 0
     - 0
     - 7,557
     - 37,083
   * -
     - top
     - routed, GDS
     - 0 (+61.6)
     - 0
     - +9.4
     - 0
     - 0
     - 74,440 (die 92,765)
     - 18,593 (187,893 with partitions)
   * - Top with M8 and M9 at 10.8 um, ``make route`` at commit 8eeb5a1 (``closure.rst``)
     - top
     - routed, GDS
     - 0 (+87.8)
     - 0
     - +10.1
     - 0
     - 0
     - 74,452 (die 92,765)
     - 18,746 (188,046 with partitions)
   * - Clean clone, ``make handoff`` at commit 6f5ca93 with an empty build
       folder (``release_1_0.rst``)
     - all
     - routed, GDS
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above; every ``final.def`` identical to the rows above
   * - Revision-B lane on the version-2 slots, ``make revb-route`` at
       commit f6aa5bb (``revb_slots.rst``)
     - revision-B lane
     - routed, GDS
     - 0 (+73.1)
     - 0
     - +9.7
     - 0
     - 8
     - 8,125 (die 14,912)
     - 41,173
   * - The same with placement blockages at the notch, ``make revb-route``
       at commit 64467d3 (``revb_slots.rst``)
     - revision-B lane
     - routed, GDS
     - 0 (+72.7)
     - 0
     - +9.5
     - 0
     - 0
     - 8,111 (die 14,912)
     - 41,146
   * - Clean clone, ``make signoff`` at commit d18382c with an empty build
       folder, release 1.2 (``release_1_2.rst``)
     - all, both revisions
     - routed, GDS
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above; every ``final.def`` identical to release 1.1's; walker and
       lane SIGNOFF PASS with ``--release``
   * - Clean clone, ``make signoff`` at commit 20760ce with an empty build
       folder, release 1.3 (``release_1_3.rst``)
     - all, both revisions
     - routed, GDS
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above; every ``final.def`` identical to release 1.2's; walker and
       lane SIGNOFF PASS with ``--release``
   * - Clean clone, ``make signoff`` at commit a4dc2a2 with an empty build
       folder, release 1.4 (``release_1_4.rst``)
     - all, both revisions
     - routed, GDS
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above; every ``final.def`` identical to release 1.3's; walker and
       lane SIGNOFF PASS with ``--release``
   * - Clean clone, ``make signoff`` at commit 5004f6e with an empty build
       folder, release 1.5 (``release_1_5.rst``): the top laid out again
       with the register block that waits for ``idle`` after a core reset
     - top
     - routed, GDS
     - 0 (+79.3)
     - 0
     - +10.7
     - 0
     - 0
     - 74,391 (die 92,765)
     - 18,354 (187,654 with partitions; 205,870 in revision B)
   * - The same: the revision-B lane with the seven-word level write queue
     - revision-B lane
     - routed, GDS
     - 0 (+42.3)
     - 0
     - +9.6
     - 0
     - 0
     - 8,283 (die 14,912)
     - 41,637
   * - The same
     - walker, lane
     - routed, GDS
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above; ``final.def`` identical to release 1.4's; SIGNOFF PASS
       with ``--release``
