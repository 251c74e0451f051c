Trial synthesis and the choice of COLUMNS
=========================================

The plan sets ``COLUMNS`` (leaf columns per lane) from the first synthesis, so
that the whole block comes nearest 118,000 placed cells. The architects accept
6 to 10. Only the lane depends on it.

We synthesized every level twice with the same flow (``make synth-walker
synth-lane synth-top``), first at the planned 8 columns (RTL of the commit
"Walker, lane and top RTL at full size") and then at 6. Counts are cells of the
synthesized netlist, without macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells, COLUMNS 8
     - Cells, COLUMNS 6
   * - walker
     - 1
     - 18,119
     - 18,080
   * - lane
     - 4
     - 29,540
     - 23,671
   * - top
     - 1
     - 9,591
     - 9,595
   * - block
     -
     - 145,870
     - 122,359

Each column costs about 2,935 lane cells, or 11,700 for the block. At 8
columns the block was 24% over the plan. Six is the smallest value the
architects accept and the nearest to 118,000, so we set ``COLUMNS = 6`` in
``rtl/common/ncs_pkg.sv``. Five would have come nearer (about 110,600) but is
outside the accepted range.

Placed cells
------------

The plan counts placed cells without taps and fill, with the scan flops in.
The trial placement at 6 columns (``make place`` on the same commit, see
``trial_placement.rst``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Placed cells
     - In the block
   * - walker
     - 1
     - 19,261
     - 19,261
   * - lane
     - 4
     - 24,976
     - 99,904
   * - top
     - 1
     - 11,208
     - 11,208
   * - block
     -
     -
     - 130,373

That is 10.5% over 118,000. Placement added repair buffers (walker 1,181,
lane 1,305 a copy, top 1,613), and the top's own logic came out 12% above its
plan of 10,000. We keep 6 columns, since no accepted value is nearer.

Hold buffers beside the count
-----------------------------

The SRAM inputs will need hold buffers after the clock tree, up to about five
per input pin. They are not in the count above and are reported beside it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs (clock aside)
     - Copies in the block
     - Input pins
   * - fakeram_256x128 (walker)
     - 138
     - 2
     - 276
   * - fakeram_256x64 (lane)
     - 74
     - 8
     - 592
   * - fakeram7_128x64 (lane)
     - 73
     - 4
     - 292
   * - all 14 macros
     -
     - 14
     - 1,160

At five buffers a pin that is up to 5,800 cells, which would bring the block
to about 136,200 placed cells, 15.4% over the plan. The figure is an upper
bound until hold is repaired after the clock tree.
