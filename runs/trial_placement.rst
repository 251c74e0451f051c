Trial placement at six columns
==============================

This run fixed the die and the lane outline. We ran ``make place`` (synthesis,
floorplan, scan flop swap, global and detailed placement, slow-corner timing
with estimated wires and ideal clocks) on every level at ``COLUMNS = 6``, on
the RTL as of the commit "Sign-off configurations and design descriptions for
every level", whose lane is that of "Set COLUMNS to 6 from trial synthesis".
The flow was the one in this tree, run with ``make -j2 THREADS=3`` on an empty
build folder. It took 2 min 41 s.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Cell and macro area (um2)
   * - walker
     - 52.92 x 219.24
     - 54.2%
     - 5,972
   * - lane
     - 116.32 x 99.90
     - 51.4%
     - 5,728
   * - top (die)
     - 353.67 x 221.67 (1.60:1)
     - 78.6%, partitions included
     - 60,654

The lane outline from this run is now frozen in ``flow/settings.toml``
(``[lane] outline``). The lane's pins and macros follow from that outline and
the port list alone, so the late revision with run-length coding keeps both.
The walker's outline and the die still follow from the synthesized areas.

Cells and timing
----------------

Placed cells are counted without taps, with the scan flops in. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - LVT
     - SLVT
     - Flops
     - WNS / TNS (ps)
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - walker
     - 19,261
     - 18,750
     - 511 (2.7%)
     - 4,180
     - 0 / 0
     - +105.0
     - +2.6
   * - lane
     - 24,976
     - 24,147
     - 829 (3.3%)
     - 5,326
     - 0 / 0
     - +133.9
     - -7.9
   * - top
     - 11,208
     - 11,200
     - 8 (0.1%)
     - 4,481
     - 0 / 0
     - +102.7
     - +16.0

Every level meets the 850 MHz clock at placement, with at least 102 ps to
spare, and SLVT stays far under the 35% limit. Hold is shown as reported
before any clock tree or hold repair, so the lane's -7.9 ps is expected here.
The block comes to 130,373 placed cells (see ``trial_synthesis.rst``).

Worst paths
-----------

From ``build/LEVEL/place_worst.txt`` (slack, cells between start and end, the
unit that the path ends in):

::

    walker  reg2reg  105.0 ps  depth 24  u_buffer         u_input.queue[0][68] -> u_buffer.queue[1][88]
    walker  in2reg   135.2 ps  depth  3  ncs_walker       cfg_req -> request_address[4]
    walker  reg2out  138.9 ps  depth  1  ncs_walker       em_idle -> em_idle
    lane    reg2reg  133.9 ps  depth 31  ncs_lane         commit_count[0] -> commit_count[31]
    lane    reg2reg  166.2 ps  depth 38  g_column[3]      stats_bank -> g_column[3].u_column.maximum[25]
    lane    reg2out  134.1 ps  depth  1  ncs_lane         em_ready -> em_ready
    top     reg2reg  102.7 ps  depth 28  u_commit_tracker timer_age[0][0] -> latency_max[10]
    top     in2reg   288.0 ps  depth 10  u_page_arbiter   pg_tready -> g_lane[2].u_assembler.lp_ready
    top     reg2out  307.8 ps  depth  1  u_walker         u_walker/rec_tready -> rec_tready

The walker's worst path runs from the input slot queue through the token
decode into the record buffer's write queue. The depth-stack loop is not among
the walker's five worst. In the lane, the 32-bit commit counter and the
column statistics (min/max compare of 64-bit values) lead. In the top, the
commit tracker's latency monitor leads. None of these is closer than 100 ps,
so no path needed further work at this stage.

After the lane's throughput fix
-------------------------------

The lane change "refill a slow column's next page behind the page reader"
landed while this work was under way. We ran ``make place`` again on it
(``make -j2 THREADS=4``, 1 min 17 s, partitions and top only where their
inputs changed) inside the frozen outline:

.. list-table::
   :header-rows: 1

   * - Lane
     - Synthesized cells
     - Placed cells
     - SLVT
     - Utilization
     - Worst setup slack (ps)
   * - base (trial above)
     - 23,671
     - 24,976
     - 3.3%
     - 51.4%
     - +133.9
   * - with the fix
     - 24,172
     - 25,505
     - 4.6%
     - 51.8%
     - +132.6
   * - with the reader bound as well
     - 24,145
     - 25,243
     - 3.3%
     - 51.7%
     - +103.4

The fix added a path from the page reader's column to ``em_ready`` (depth 22,
+147.1 ps) and one to the value SRAM's address (+153.0 ps). Both meet. The
last row is ``make place`` from an empty build folder on the commit "Lane
reader: read the close-event queue only within its twelve entries" (2 min 1 s,
``make -j2 THREADS=4``). The walker came out as in the trial, and the top
with 11,308 cells and +107.3 ps. The worst lane path is again the commit
counter::

    lane    reg2reg  103.4 ps  depth 35  ncs_lane         commit_count[0] -> commit_count[31]
    lane    reg2reg  122.8 ps  depth 27  ncs_lane         settings[4] -> em_ready
    lane    reg2reg  138.8 ps  depth 24  u_reader         settings[37] -> u_reader.event_count[4]

The block then holds 131,541 placed cells (walker 19,261, four lanes of
25,243, top 11,308), 11.5% over 118,000 before hold buffers. The pictures
``place_walker.png``, ``place_lane.png`` and ``place_top.png`` are this run's
``build/LEVEL/place.png``, reduced to at most 900 pixels and 32 colours.

Not checked here
----------------

Nothing was routed, so there is no overflow, DRC or extracted timing. Hold,
clock skew and the fast corner wait for the clock tree. The SRAM views are
typical only, so slack on SRAM paths is an estimate.
