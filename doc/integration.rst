Hopeite-NCS integration notes
=============================

Hopeite-NCS is delivered as one hardened block, ``ncs_top``, in ASAP7. Its
outline is a 384.74 x 241.11 um rectangle (1.60:1). It takes nested records
on a 256-bit stream, writes column pages on another, and is set up through
a 32-bit register port. The accelerator carries two copies. Each copy is
complete in itself, with its own clocks, resets, register port and scan
ports, and nothing is shared between them inside the block.

The block comes in two revisions with the same outline, pins, views and
timing budgets. Revision A is the first stepping. Revision B is the second
stepping, whose four lanes code the levels of each column as runs, and it
differs only inside ``ncs_lane`` (see Revisions below).

Behaviour at the ports, the token and page formats and the register map are
in the Hopeite-NCS interface specification. These notes cover what the chip
needs to place, connect, time and start the block.

Views
-----

``make handoff`` writes these views for every level into ``build/LEVEL/``,
and ``make handoff-revb`` writes revision B's lane and top into
``build/revb_lane/`` and ``build/revb_top/``. The walker's views serve both
revisions.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Fit for
   * - GDS
     - ``final.gds``
     - The merged layout, partitions and SRAMs included
     - Tape-out merge, chip DRC and LVS
   * - LEF
     - ``ncs_top.lef``
     - Outline, pins, obstructions on M1 to M7, supply pins on M9
     - Chip floorplan and routing
   * - Liberty
     - ``ncs_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - One timing model per corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C),
       FF (0.77 V, 0 C), each written in a session of its own
     - Chip timing of the ports. Internal paths are not in it
   * - Netlist
     - ``final.v``
     - The final gate-level Verilog, partitions as instances
     - Chip netlist, equivalence, gate-level simulation
   * - SPEF
     - ``final.spef``
     - Parasitics extracted from the routed top (the kit has one RC set)
     - Flat timing with the partitions' own SPEF files
   * - SDC
     - ``final_func.sdc``, ``final_shift.sdc``
     - The block's constraints in each mode
     - Flat timing and the chip's own constraints

The SRAMs inside have a typical timing view only. The block is timed with a
10% derate on them, and every slack on an SRAM path is an estimate until the
memories get slow and fast views. The Liberty views are written without a
driving cell on the inputs, so the chip adds its own. They also leave out the
block's own OCV derate, since the chip applies its own.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Place (um from the south-west corner)
   * - West
     - M4, 0.48 um pitch
     - Record input (``rec_``), 259 pins
     - y 101.1 to 224.9
   * - East
     - M4, 0.288 um pitch
     - Page output (``pg_``), 297 pins
     - y 77.9 to 163.2
   * - South
     - M5, 0.192 um pitch
     - Register port (``reg_``), scan and test, clocks and resets, 101 pins
     - x 195.1 to 214.3

The block uses M1 to M7 for signals and M8 and M9 for power. A 15 x 25 um
area at the middle of the north edge (x 184.87 to 199.87 um) is kept out for
the die's process monitor and thermal sensor. Nothing below M7 is drawn
there, and it opens onto the north edge, so the chip can place its cells in
it and reach them from outside. Each copy has this area, and the chip may
use either or both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 850 MHz (1176 ps) in function, 100 MHz in scan shift. Timed with
       35 ps of setup and 8 ps of hold uncertainty.
   * - ``reg_clk``
     - 100 MHz in both modes, asynchronous to ``clk``
   * - ``rst_n``
     - Core reset, active low, asynchronous. At least 60 ns low.
   * - ``reg_rst_n``
     - Register port reset, active low, asynchronous. At least 60 ns low.

Both clocks must run while either reset is low, because the resets are
synchronized inside the block on assertion and release. Either reset may be
applied alone. A core reset clears the schema, the column settings and all
data in flight, and the register port keeps working (an access made during
it completes after it). A register reset clears only the register port's
own side. A beat or a request offered in the first cycle after a reset ends
is taken once the logic behind the port is ready, never lost.

The clock tree inside the block has 351 to 421 ps of insertion delay on
``clk`` at SS (207 to 250 ps at FF) and 59 to 71 ps on ``reg_clk``, taken
at the registers and SRAMs of the partitions (our clock tree check on the
final layouts of commit 8eeb5a1). The Liberty views carry it in their arcs.

Port timing
-----------

The block is timed with these delays outside it, a ``BUFx2_ASAP7_75t_L``
driving each input and 5 fF on each output. The chip's own paths to and
from the pins must fit in the same figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (func)
   * - ``rec_tvalid``, ``rec_tready``, ``rec_tdata``, ``rec_tlast``
     - ``clk``
     - 530 ps
   * - ``pg_tvalid``, ``pg_tready``, ``pg_tdata``, ``pg_tkeep``, ``pg_tlast``,
       ``pg_tid``
     - ``clk``
     - 470 ps
   * - ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - ``reg_clk``
     - 4 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode`` (func)
     - ``clk``
     - 530 ps
   * - Every port in ``shift``
     - its own clock
     - 4 ns

``rec_tready`` does not depend on ``rec_tvalid`` in the same cycle. The
resets are asynchronous and have no input delay of their own. Their way to
the synchronizers is bounded at one core period.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, 1.6 um wide at a 10.8 um pitch over the whole block, with M8 straps
of the same size under them and M7 straps of 0.544 um at 10.8 um that join
the partitions' M6 pins. The chip connects its bumps to the M9 straps.

The block is analysed for a static IR drop of 3% per rail at the typical
corner, of which 2% is in the top's grid (M7 to M9) and 1% inside each
partition. The analysis assumes supply bumps on a 40 um checkerboard, 9
columns by 6 rows centred on the block, each with a 16 um pad on the nearest
M9 strap of its own net, and feeds each strap at three points under each
pad. A bump map that feeds the straps less densely must be checked again.
The SRAM power assumed is 4 mW per 256x128 and 2.5 mW per 256x64 macro,
set in each partition's sign-off configuration as the difference to the
kit's Liberty, which gives every macro size 2.42 mW at 850 MHz. The 128x64
level SRAMs keep the Liberty's 2.42 mW, 0.92 mW above the 1.5 mW of the
statement of work, because the sign-off adds only a power above zero, so
the lanes' and the top's drops are upper bounds. That makes 37.7 mW for
the 14 SRAMs, where 34 mW is assumed. The logic's power comes from the
sustained workload at 850 MHz.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``test_mode``
     - High for scan. Bypasses the reset synchronizers, so the reset pins
       act directly.
   * - ``scan_en``
     - High to shift. Opens every clock gate whatever ``test_mode`` is, so it
       must be held low while ``test_mode`` is low.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains. Chains 0 to 6 are on ``clk``, chain 7 on ``reg_clk``.

Scan is full, and both clocks shift at 100 MHz. With ``test_mode`` low the
block works normally and each ``scan_out`` follows its chain's last flop.
Each top chain runs through the top's own flops and one chain of every
partition, so the chains are of nearly equal length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``clk``
     - 5,664 each
   * - 4 and 5
     - ``clk``
     - 5,472 each
   * - 6
     - ``clk``
     - 5,201
   * - 7
     - ``reg_clk``
     - 85

The counts are from our scan shift check, which shifted a pattern through
every chain of the final netlists of commit 8eeb5a1 and compared it bit by
bit at ``scan_out``.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

#. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The requester lowers ``reg_req``.
#. The block lowers ``reg_ack``, and the next request may start.

Every access crosses into the core clock and back, so it takes several
``reg_clk`` cycles. ``reg_ack`` comes from a flop and is not raised while
the core is in reset. An address that holds no register reads 0 and is
still acknowledged.

Bringing the block up
---------------------

#. Start ``clk`` and ``reg_clk``, and hold ``rst_n`` and ``reg_rst_n`` low
   for at least 60 ns.
#. Read ``ID`` (0x000), which returns 0x4E435301.
#. With ``STATUS.idle`` high, as it is after reset, write ``SCHEMA[n]`` for
   every node in use and ``COLUMN[l][c]`` for every column that a leaf
   uses. Writes at any other time are refused and set ``ERROR.refused``.
#. Write 1 to ``CONTROL`` to set ``enable``.
#. Stream records on ``rec_`` and take pages on ``pg_``. Each page is
   delimited by ``pg_tid`` (lane and column) and ``pg_tlast``.
   ``RECORDS_COMMITTED`` tells which records are wholly inside the block.
#. To finish, write 0x2 to ``CONTROL`` (``enable`` low, ``flush`` set),
   then poll ``STATUS`` until ``idle`` is high. Every page has then left.

Mapping leaves to columns
-------------------------

The block takes one leaf entry per cycle, nulls included, for every record
when the host places the leaves by the mapping rule of the specification
(Lane pages, Drain bound). Number the schema's leaves in node order from 0,
counting leaves only, and put leaf ``k`` in lane ``k mod 4`` and column
``k div 4``. Widths and level bits can be chosen freely.

The rule works because every instance of a group gives every leaf below it
an entry, one per cycle. Spread in turn over the lanes, the leaves below
any repeated group, and below the root, put at most half of each instance's
entries into one lane, which the lane's SRAMs serve with room to spare. The
further entries of a repeated leaf all go to its own column, which the lane
takes at full rate anyway. Any other mapping is fine as long as, for the
root and for every repeated group with two or more leaves below it, no lane
holds more than half of those leaves.

Take an order record with eleven leaves:

.. code-block:: text

   root
     order_id   required 64-bit
     customer   required 32-bit
     lines      repeated group
       sku        required 64-bit
       quantity   required 16-bit
       discount   optional 8-bit
       tags       repeated 32-bit
     shipping   optional group
       carrier    optional 8-bit
       express    optional 1-bit
       weight     optional 32-bit
     notes      repeated group
       code       optional 16-bit
       flag       optional 1-bit

.. list-table::
   :header-rows: 1

   * - Node
     - Leaf
     - ``k``
     - ``lane``
     - ``column``
   * - 1
     - ``order_id``
     - 0
     - 0
     - 0
   * - 2
     - ``customer``
     - 1
     - 1
     - 0
   * - 4
     - ``sku``
     - 2
     - 2
     - 0
   * - 5
     - ``quantity``
     - 3
     - 3
     - 0
   * - 6
     - ``discount``
     - 4
     - 0
     - 1
   * - 7
     - ``tags``
     - 5
     - 1
     - 1
   * - 9
     - ``carrier``
     - 6
     - 2
     - 1
   * - 10
     - ``express``
     - 7
     - 3
     - 1
   * - 11
     - ``weight``
     - 8
     - 0
     - 2
   * - 13
     - ``code``
     - 9
     - 1
     - 2
   * - 14
     - ``flag``
     - 10
     - 2
     - 2

Nodes 0, 3, 8 and 12 are the root and the groups. The check for each group
that repeats:

.. list-table::
   :header-rows: 1

   * - Group
     - Leaves below it
     - Most in one lane
     - Allowed
   * - root
     - 11
     - 3 (lanes 0, 1 and 2)
     - 5
   * - ``lines``
     - 4
     - 1
     - 2
   * - ``notes``
     - 2
     - 1
     - 1

``shipping`` is optional, so its instances never repeat, and ``tags`` is a
single leaf. A mapping that puts the four leaves of ``lines`` in columns 0
to 3 of lane 0 breaks the rule. A record with many empty ``lines``
instances then sends four nulls per instance to four columns of lane 0 in
turn, and the lane takes them at under one entry per cycle, as in the
testbench's ``null_columns`` shape.

A schema holds at most 24 leaves, one column each, because every record
gives every leaf an entry. A wider table is shredded in several passes of
at most 24 leaves each, with a flush and a new schema between them, and
each pass is mapped by the same rule.

The rule was run on random schemas as well as argued. ``make
rate-regression`` at commit 4fe17a5, and again at 3062f5a, drew eight schemas (seeds 1 to 8, 7 to
24 leaves, groups up to eight deep) and gave each four record sets of about
33,000 entries: random, mostly null, long lists, and a mix. Each set ran on
both revisions' top testbenches under the rule and under three mappings
that break it (six leaves to a lane in node order, the busiest six leaves
in one lane, and the narrow leaves beside a 64-bit leaf), and all 256
cases took 1.000 entries per cycle over windows of about 30,000 entries.
Sixteen more schemas (seeds 9 to 24, groups up to 15 deep) gave the same in
512 cases at commit 925d0ca. The mappings that break the rule did no worse on these records, because
ordinary records rarely give one lane nearly every entry, but the rule is
still what keeps the two listed streams away. The run record Rate
regression on random schemas gives every case.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Level section of a page
     - One packed level entry per entry (format version 1)
     - One slot per run of equal (rep, def) pairs: an entry slot of
       ``rep_bits + def_bits + 1`` bits for a run of one, a run slot with a
       12-bit count for a longer run (format version 2)
   * - Header word 1
     - Version 1
     - Version 2
   * - ``ID``
     - 0x4E435301
     - 0x4E435301
   * - Outline, pins, supply pins, port budgets
     - As above
     - The same, taken from revision A's lane database
   * - Walker and top logic
     - As built
     - Unchanged
   * - Lane
     - ``build/lane/``
     - ``build/revb_lane/``, about 13% more synthesized cell area in the
       same outline, with a level write queue of seven words

The host tells the revisions apart by the format version in each page's
header, since ``ID`` and the register map are the same.

Known misses
------------

The two rate misses need a schema that breaks the mapping rule (Mapping
leaves to columns). Every listed shape, run again with its leaves placed
by the rule, takes 1.000 entries per cycle in both revisions, and so did
every random schema of the rate regression.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Nulls that visit three or more columns of one lane in turn
     - At no less than 0.825 entries per cycle in revision A and 0.798 in
       revision B, their rates at 10 bits of levels, the worst level width
       (interface specification). The null scan gives 0.825 to 0.950 in
       revision A and 0.798 to 0.933 in revision B over three to six
       columns of lane 0 and 3 to 10 bits of levels (``runs/null_scan.rst``,
       ``make null-scan`` at 784b198). The rate shapes of the top
       testbenches are in the table below. Under the mapping rule 1.000 in
       every one of them
     - Each null needs a level write within two cycles, and the page's level
       reads share the level SRAM's single port. The bound is e / (e + 1)
       for ``e`` entries in a level word (design plan, Drain bound and Drain
       bound of the second stepping). The rest is idle level SRAM cycles
       at each hold of the lane: at page turns, at the restart and while
       the emit stage is empty
   * - Two 1-bit columns of one parity beside a 64-bit column of one lane
     - 0.996 entries per cycle in both revisions (``narrow_columns``), and
       1.000 under the mapping rule. Top testbenches in ``make signoff`` at
       e66c23d
     - Both 1-bit partial words lie in one value SRAM, which is written in
       five of every six cycles. At each page turn of the 1-bit columns it
       owes about 50 page reads with about 20 cycles free, and the 64-bit
       column holds the lane for 37 cycles (run record Rate accounting of
       the listed shapes)
   * - SRAM timing
     - Every slack on an SRAM path is an estimate
     - The kit's SRAM Liberty is typical only
   * - Revision B's lane utilization
     - 56.3% of the frozen outline at placement, against about 55%
     - The seven-word level write queue, which keeps every level word, adds
       941 cells in an outline and pins frozen from revision A. The lane
       routes and meets timing (``make signoff`` at e66c23d)

The rate shapes of the top testbenches that stay under one entry per
cycle, from ``make signoff`` at e66c23d. The page output is always ready
and the record input never waits. The bound of a null shape is ``e / (e +
1)`` with ``e`` the fewest entries that a closed level word of the shape
holds.

.. list-table::
   :header-rows: 1

   * - Shape
     - Records
     - Revision A
     - Revision B
   * - ``null_levels``
     - Three optional 8-bit leaves in columns 0 to 2 of lane 0, with 5 + 5
       bits of levels, inside an optional group ``k`` inside the repeated
       group ``g``. Each record holds 21 instances of ``g``, which
       alternate between empty and holding an empty ``k``, two tokens a
       beat, so that every null is a new pair of levels (``run`` 1 in
       ``model/cases.py``)
     - 0.825 (bound 0.857)
     - 0.798 (bound 0.833)
   * - ``null_columns``
     - Four optional leaves of 1, 8, 32 and 64 bits in columns 0 to 3 of
       lane 3, with 4 + 4 bits of levels, directly inside the repeated
       group. Each record holds 12 to 16 empty instances (seeded), so that
       a column's first null of a record has levels (0, 1) and the rest
       (1, 1)
     - 0.865 (bound 0.889)
     - 0.957 (bound 0.965): after each record's first, every null extends
       its column's run
   * - ``null_doubles``
     - Three optional 8-bit leaves in columns 0 to 2 of lane 0, with 1 + 2
       bits of levels, inside an optional group ``h`` inside the repeated
       group ``g``. Each record holds 21 instances of ``g``: the first
       empty, then pairs that alternate between holding an empty ``h`` and
       empty, so that a column's first null of a record stands alone and
       the other 20 come in runs of two
     - Not run
     - 0.880 (bound 0.889)
   * - ``null_runs``
     - Three optional 8-bit leaves in columns 0 to 2 of lane 0, with 1 + 2
       bits of levels, directly inside the repeated group. Each record
       holds two empty instances, so that a column's nulls go (0, 1),
       (1, 1) and each starts a run
     - Not run
     - 0.928 (bound 0.941)
   * - ``narrow_columns``
     - Two required 1-bit leaves in columns 0 and 2 of lane 0 and a
       required 64-bit leaf in column 4, no level bits, flat records
     - 0.996
     - 0.996

Revision B's testbench also runs the ``null_levels`` records in runs of
two, as ``null_level_doubles`` (0.798), on its own and not in the
sign-off bench.
