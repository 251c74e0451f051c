Hopeite-NCS integration notes
=============================

Hopeite-NCS is delivered as one hardened block, ``ncs_top``, in ASAP7. Its
outline is a 353.67 x 221.67 um rectangle (1.60:1) in the trial placement,
and it can still change slightly with the walker's final area. It takes
nested records on a 256-bit stream, writes column pages on another, and is
set up through a 32-bit register port. The accelerator carries two copies.
Each copy is complete in itself, with its own clocks, resets, register port
and scan ports, and nothing is shared between them inside the block.

Behaviour at the ports, the token and page formats and the register map are
in the Hopeite-NCS interface specification. These notes cover what the chip
needs to place, connect, time and start the block.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The merged layout, SRAMs included
   * - LEF
     - Outline, pins, obstructions on M1 to M7, supply pins on M8 and M9
   * - Liberty
     - One per corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - Netlist
     - The final gate-level Verilog
   * - SPEF
     - Extracted parasitics (the kit has one RC set)
   * - SDC
     - One per mode: ``func`` and ``shift``

The SRAMs inside have a typical timing view only. The block is timed with a
10% derate on them, and every figure on an SRAM path is an estimate. The
Liberty views are written without a driving cell on the inputs, so the chip
adds its own.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - Record input (``rec_``)
   * - East
     - Page output (``pg_``), at mid-height
   * - South
     - Register port (``reg_``), scan and test, clocks and resets, centred
       about 12 um east of the middle of the edge

The block uses M1 to M7 for signals and M8 and M9 for power. A 15 x 25 um
area at the middle of the north edge is kept out for the die's process
monitor and thermal sensor. Nothing below M7 is drawn there, and it opens
onto the north edge, so the chip can place its cells in it and reach them
from outside. Each copy has this area, and the chip may use either or both.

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
   * - Every port in ``shift``
     - its own clock
     - 4 ns

``rec_tready`` does not depend on ``rec_tvalid`` in the same cycle.

Power
-----

The supplies are ``VDD`` and ``VSS``, on straps in M8 and M9 over the whole
block. The chip connects its bumps to the M9 straps. The block is analysed
for a static IR drop of 3% per rail at the typical corner, of which 2% is in
the top's grid (M7 to M9) and 1% inside each partition. That analysis feeds
each rail at points on the M9 straps on a 50 um grid, and a bump map that
feeds the straps less densely must be checked again. The SRAM power assumed
is 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per 128x64 macro, 34 mW in
all. The logic's power comes from the sustained workload at 850 MHz.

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
     - High to shift. Opens every clock gate.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains. Chains 0 to 6 are on ``clk``, chain 7 on ``reg_clk``.

Scan is full, and both clocks shift at 100 MHz. With ``test_mode`` low the
block works normally and ``scan_out`` is driven low. The ``clk`` chains are
each expected to hold about 4,300 flops, and chain 7 a few hundred.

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

The block takes one leaf entry per cycle, nulls included, as long as no
lane is asked for more than its SRAMs and page port can drain. The
specification gives that bound. A list of 64-bit values in a single column
exceeds it, and the stream then runs at about 0.82 entries per cycle (as
measured in simulation).
