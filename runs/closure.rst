Closure after the first full pass
=================================

These runs took the design from its first full pass towards sign-off at
every level. The trial layout was built in its own build folder from the
commits of the lane's page redesign while its review fixes were still being
written, so its lane is not the final lane. No whole sign-off has been run on
it yet.

Top DRC, V6 spacing
-------------------

The top's sign-off run of the first pass (layouts of commit 320f0b3) failed
drc on one rule::

   rule/V6.S.1-2-3  22183 of 'Min. spacing between V6 : 45nm' at (192.71, 7.83) ...

The markers stood 66 nm apart along every M7 strap. A query of the top's
floorplan database for the vias that the grid uses showed that the cause was
not the partitions' M6 to M7 connection (4 x 7 cuts, 46 nm apart) but the
stack from the M2 rails up to M7, whose V6 row under each strap had 8 cuts
34 nm apart, 6,982 times. That connection now has a 78 nm cut pitch.

.. list-table::
   :header-rows: 1

   * - Via of the M2 to M7 stack
     - Used
     - V6 cut spacing
   * - before, 1 x 8 cuts
     - 6,982
     - 34 nm
   * - after, 1 x 7 cuts
     - 6,982
     - 46 nm

The fix rests on the via query. The top's drc check has not been run on a
new layout yet.

Hold buffers
------------

Hold buffers of the first pass's final layouts, traced from each buffer to
the pin it finally drives, were mostly on scan links between flops on
different clock-tree leaves, because the chains were stitched by location
before the tree existed.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - On scan links between leaves
     - On data pins
     - On SRAM pins
   * - walker
     - 1,987
     - 1,458
     - 265
     - 312
   * - lane
     - 3,813
     - 2,825
     - 291
     - 52
   * - top
     - 4,376
     - 3,043
     - 1,188
     - 0

After the tree, each chain's runs of own flops are now walked leaf by leaf
(flow/scan_order.tcl). On the walker, links between leaves fell from 2,579
to 663 and the tree stage's hold buffers from 1,533 to 769. Weighting the
walk by the leaves' clock arrivals gave 764, so that was dropped: a link
between two leaves needs a buffer whatever the arrivals, because the derates
act below the common point.

.. list-table::
   :header-rows: 1

   * - Level
     - First pass (final)
     - Walker build with scan order (final)
     - Trial layout (final)
   * - walker
     - 1,987
     - 1,036
     - 940
   * - lane
     - 3,813
     -
     - 1,475
   * - top (global route)
     - 4,376 (final)
     -
     - 1,501

The hold margin stays at 10 ps over the 8 ps uncertainty, since flat timing
reads hold inside a partition up to 6 ps worse than the partition alone.

Slew buffers at the top
-----------------------

The first pass's top had 4,339 slew and 1,628 setup buffers. Traced back to
their root drivers, 1,168 sat on the lanes' page words and 447 on their
configuration read data, because a partition's outputs left through BUFx2,
whose capacitance limit a 150 um channel route exceeds. Partition outputs
now leave through BUFx6f. Another 1,476 sat behind the top's own inverters
after the emit flops (the scan flops give only QN), and 415 on the scan
enable. The trial top had 18,772 placed cells at global route against 21,097
in the first pass's final layout.

Channel tracks
--------------

With the 128-bit page port, the first trial top stopped in global routing
(GRT-0116) with some 360 congested gcells between x 202 and 209 um at
y 117 um, in the middle channel just east of the centre channel, where the
east lanes' emit pins met the west lanes' page routes. The lane's emit,
configuration and test pins moved to its west edge, and the second trial's
top routed globally without overflow (worst setup +26.3 ps, hold +10.1 ps).

Setup after routing
-------------------

The walker rebuilt with the scan order missed setup by 15.8 ps after
extraction (u_input.queue to u_buffer.queue, 29 cells, with the capture
clock 31 ps ahead of the launch clock). An ECO stage on the routed database
now swaps cells to a faster threshold voltage of the same footprint against
extracted wires, which needs no new routing (flow/eco.tcl). It swapped 28
cells and left -0.5 ps in the flow's report. In the lane, the worst paths of
the first trial ran from ``scan_en`` (-6.9 ps, a fanout of 6,500 flops at the
functional port budget), which no sign-off mode times at that budget. The
layout now leaves ``scan_en`` the whole period, and the second trial's lane
ended at +68.7 ps.

.. list-table::
   :header-rows: 1

   * - Level, build
     - WNS (ps)
     - Worst setup (ps)
     - Hold (ps)
     - Placed cells
   * - walker, scan order, before ECO
     - -15.8
     - -15.8
     - 9.9
     -
   * - walker, scan order, ECO
     - -0.5
     - -0.5
     - 9.9
     - 21,278
   * - walker, trial 2
     - 0.0
     - 37.6
     - 9.3
     - 20,968
   * - lane, trial 1
     - -11.2
     - -11.2
     - 9.8
     -
   * - lane, trial 2
     - 0.0
     - 68.7
     - 9.6
     - 37,410
   * - top, trial 2, global route
     - 0.0
     - 26.3
     - 10.1
     - 18,772

Final layouts
-------------

The lane outline was frozen at 136.03 x 109.62 um (commit 50d62ba), the
outline that its netlist gives at 51%, and ``make route`` built every level
again from empty in ``build/``. The flow is fast enough here that the three
levels reached GDS in about 20 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup (ps)
     - Hold (ps)
     - Hold buffers
     - Placed cells
     - Utilization at placement
   * - walker
     - +37.6
     - +9.3
     - 940
     - 20,968
     - 54.5%
   * - lane
     - +54.7
     - +9.9
     - 1,182
     - 37,083
     - 51.4%
   * - top, 50d62ba
     - +61.6
     - +9.4
     - 1,501
     - 18,593
     -
   * - top, 8eeb5a1 (M8 and M9 at 10.8 um)
     - +87.8
     - +10.1
     - 1,974
     - 18,746
     -
   * - All levels, final
     -
     -
     - 7,642 (21,454 in the first pass)
     - 188,046 (163,360)
     -

The figures are the flow's own, on extracted wires. The top's 6,677 slew and
repair buffers are traced by driver in the plan's RTL freeze section.

Checks of our own on the layouts with the final top of commit 8eeb5a1
(``make check-reset check-scan check-flat-timing check-clock-tree
check-targets check-floorplan``) all passed, as they had on the top of
50d62ba:

::

    reset check: PASS at rtl netlist
    walker: PASS, 4 chains, 4180 scan flops
    lane: PASS, 4 chains, 7553 scan flops
    top: PASS, 8 chains, 38886 scan flops
    mode   corner   setup_wns  setup_tns failing  hold_wns   hold_tns failing
    func   slow          40.3        0.0       0      26.7        0.0       0
    shift  slow        1141.9        0.0       0      26.7        0.0       0
    func   fast         359.8        0.0       0       9.3        0.0       0
    shift  fast        1495.7        0.0       0       9.3        0.0       0
    top     die aspect                           1.596:1          1.6:1 +- 0.1   pass
    top     widest channel between partitions    9.72 um          <= 10 um       pass

Flat timing's worst setup slack is +40.3 ps, against +2.0 ps in the first
pass, and no longer lies on the rst_n bound. Its worst hold slack is +9.3 ps
at the fast corner (+5.3 ps on the top of 50d62ba).

The supply bumps of the IR-drop analysis were centred on the first pass's
die (353.67 x 221.67 um) and are written again from the final DEF (9 x 6
bumps). The first sign-off run of the top also failed crossings in shift
mode, where ``test_mode`` bypasses the reset synchronizers and the resets
reach registers directly. That bypass is now listed as a tester-driven
crossing in shift mode (``signoff/ncs_top.toml``), and ``--only crossings``
passed 9 of 9.

IR drop at the top
------------------

The top's sign-off run on the layouts of 50d62ba, with the bumps written
again for the final die, failed ir:

::

    FAIL  ir           0 of 2 items passed, 1403 s
        fail drop/VDD: 2.1409 % (at most 2), 15 mV at u_lane2 (130.327, 65.376)
        fail drop/VSS: 2.1081 % (at most 2), 14.8 mV at u_lane3 (275.77, 65.376)

The same layouts had passed with the old pattern, whose bumps happened to
lie near the lanes' busiest corners. The drop is mostly the spreading of
each bump's current through the M8 and M9 mesh. With 1.6 um straps at a
21.6 um pitch per net, the mesh has about 5.4 ohms a square per net and
layer, and a bump of 4.2 mA (80 mW over 27 bumps a net at 0.7 V) loses
some 13 mV within its 40 um reach. The deck caps M8 and M9 at 2 um wide
(M8.W.5, M9.W.5), so the straps were made twice as dense, at 10.8 um
(commit 8eeb5a1). The top was rebuilt and the bumps written again.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Run
   * - M8, M9 at 21.6 um
     - 2.14%
     - 2.11%
     - whole run, layouts of 50d62ba
   * - M8, M9 at 10.8 um
     - 1.52%
     - 1.31%
     - ``--only ir``, layouts of 8eeb5a1

That run also confirmed the V6 fix: drc passed 3 of 3 on the top's GDS, and
levels passed on the partitions' whole runs.

Sign-off
--------

``signoff_final.rst`` holds the summaries.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
   * - ``ncs_walker``
     - PASS
     - +36.5
     - +9.0
     - 0.40%
   * - ``ncs_lane``
     - PASS
     - +77.6
     - +9.0
     - 0.37%
   * - ``ncs_top``
     - OPEN (rate goal, pending)
     - +106.8
     - +9.8
     - 1.52%
   * - ``ncs_lane_revb``
     - OPEN (mutants, pending)
     - +61.0
     - +9.4
     - 0.40%
   * - ``ncs_top_revb``
     - FAIL (crossings, configuration mended after the run), levels and
       goals open
     - +106.8
     - +9.8
     - 1.55%

The top's figures from its own view of the partitions; flat timing across
the hierarchy reads +40.3 ps and +9.3 ps.

The release run of ``make signoff`` in a clean clone (``release_1_0.rst``)
rebuilt the same layouts byte for byte and repeated the three revision-A
runs with the same verdicts and figures. Its revision-B runs are recorded
there and replace the two revision-B rows above.
