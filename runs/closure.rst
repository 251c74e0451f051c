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

Not run
-------

No whole sign-off of any level on these layouts, no flat timing, scan shift
or clock-tree check on them, and no top detailed route. The lane will grow
again with the review fixes of its reader (32-word read-ahead), so its
outline is not frozen yet.
