Hopeite-NCS design plan
=======================

Hopeite-NCS turns row-major nested records into column pages. Record beats
enter the walker, which decodes each token slot into a step, looks the step's
node up in the schema, and runs it through the depth-stack loop that gives
every leaf its repetition and definition levels. Nulls for absent leaves
follow the step that ends their group. The walker sends one entry per cycle
to one of four lanes through a buffer in the top. Each lane packs the values
and levels of its columns into SRAM pages, and the top interleaves the
closed pages onto the page output.

The behaviour at the block's ports is given in the Hopeite-NCS interface
specification. This document covers the inside: the partitions and their
ports, the pipeline, clocks and resets, floorplan, power, timing and the
verification that goes with them.

Levels and instances
--------------------

The block is hierarchical. The walker and the lane are hardened once each,
and the top places one walker and four copies of the lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - Walker
     - ``ncs_walker``
     - ``u_walker``
     - 20,000
     - 2 x ``fakeram_256x128`` (record buffer)
   * - Lane
     - ``ncs_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 2 x ``fakeram_256x64`` (value pages), 1 x ``fakeram7_128x64`` (level pages)
   * - Top
     - ``ncs_top``
     -
     - 10,000
     - none of its own

That makes about 118,000 placed cells and 14 macros. Each level has its own
sign-off configuration named after its module, and the second stepping's
lane has one more that takes the same lane limits.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 1176 ps (850 MHz) in ``func``, 10 ns in ``shift``
     - Walker, lanes, top datapath and core-side registers
   * - ``reg_clk``
     - 10 ns (100 MHz) in both modes
     - The register port front end in the top

The two clocks are asynchronous, and the partitions see only ``clk``. There
are two timing modes. In ``func`` both clocks run at speed with
``test_mode`` and ``scan_en`` low. In ``shift`` both are at 100 MHz with
``test_mode`` and ``scan_en`` high.

Pipeline and latency
--------------------

The latency bound that the specification sets (12 cycles from the beat to
the lane SRAM write, for an entry that waits behind no other) is the one
number that the stages are counted against. The edges below follow one
entry with the record buffer empty, no null fill ahead of it and every
ready high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where the entry is captured
   * - 0
     - Walker input register (the beat is taken)
   * - 1
     - Token decoder
   * - 2
     - Record buffer output, through the cut-through path
   * - 3
     - Schema lookup
   * - 4
     - Depth-stack loop
   * - 5
     - Walker emit register
   * - 6
     - Top emit stage
   * - 7
     - Lane input register
   * - 8
     - Column pack register
   * - 9
     - Lane SRAM (value word, or level word for a null)

That is 9 edges against 12. Two of the three spare cycles go to write
merging in the lane, where a partly filled word may wait up to two cycles
for the next entry, so the lane's part takes at most five edges (7 to 11).
The third spare cycle was held for one more top-level register on the emit
path, should the route from the emit stage to the far lanes need it. The
commit count, below, now uses it.

An entry that waits behind others leaves later by one cycle for every entry
ahead of it: the second step of a two-step beat, the entries behind a null
fill, or a backlog in the record buffer. The bound does not cover those.

The committed-record count relies on the lane's part being bounded and
never stalled. The commit pulse (``em_commit``) leaves the emit stage and
enters the lanes at edge 7 with the record's last transfer. The top passes
its own copy through five flops, and the counter register takes it at edge
12, one edge after the latest write of the record. A record that waits
behind no other is therefore counted at the bound of 12. An extra
emit register would need one of the five delay flops removed, which is
possible because the writes are done at edge 11.

Walker
------

The walker is a pipeline around one loop that cannot be pipelined.

Input register and decoder
   The beat is captured, and each non-empty slot becomes one step (a leaf or
   an empty group instance) with its open and close counts. A beat with
   ``rec_tlast`` and two empty slots becomes an end step. Malformed slots
   are dropped here and set the error flags.

Record buffer
   A 512-step FIFO over the two 256x128 SRAMs, used as even and odd banks.
   A read and a write go in one cycle unless they meet on one bank, and the
   write then waits in a short step queue. The write side takes one step per
   cycle, so a two-step beat holds ``rec_tready`` low for one cycle, and
   ``rec_tready`` also falls while the queue or buffer lacks room for a
   beat. With nothing in the SRAMs a step passes straight to a three-entry
   output queue. 512 steps hold eight records of 64 entries.

Schema lookup
   The 64-node table is held in flops and written through ``cfg_`` while
   the block is idle. Nodes are in pre-order, so a group's subtree is one
   range. The lookup turns a step into everything the loop needs a cycle
   ahead: the node's attributes and definition level, the depth of the
   entry to read, one-hot masks of the depths to write and to invalidate,
   and the nulls that the step's closes will produce, found against the
   seen vector as it will stand when the step enters the loop.

Depth-stack loop and null fill
   Sixteen stack entries in flops, one per depth, each with the instance's
   repetition level, the last child seen at that depth and a valid bit.
   After the step's own entry, its nulls leave one per cycle from a pending
   mask, and the input waits meanwhile.

Emit register
   One entry per cycle on ``em_``, with ``em_commit`` on the record's last
   transfer. A record whose last step makes no entry gets a commit-only
   transfer (``em_col`` = 15).

The loop must finish a step in one cycle because the next step's levels
depend on what this step wrote. The next step's read may hit the very entry
just written (a repeat of the same group, for example), so a pipelined loop
would need a bypass of the whole read, compare and write, which is the loop
again. In one cycle the loop reads the parent entry of the shallowest group
that the step opens (or of the leaf, when it opens nothing), compares that
entry's last child with the step's node range to tell a repeat from a new
instance, picks the level, and writes the level and the new last child over
the masked range of depths. Null fills read their levels from the same
stack, which the loop leaves alone while nulls are emitted.

We estimate the loop at about 500 ps at the slow corner in LVT, against
1141 ps after uncertainty. The count is a scan flop's clock-to-output
(73 ps in the slow Liberty), about 15 gate levels at 20 to 30 ps for the
one-hot 16-way read, the two 6-bit range compares, the level choice and the
masked write-back, about 40 ps of fanout to the 16 entries, and setup. It stays the walker's
longest path by design, and any logic that wants to join it must move to
the lookup stage instead.

Lane
----

A lane serves ``COLUMNS`` columns (8 in this revision). An entry is taken
into the input register, shifted into place and merged into its column's
value and level pack registers at the next edge, and written to SRAM from
there.

Pack registers
   Each column has one value word and one level word in flops. Values are
   packed by width (1, 8, 16, 32 or 64 bits) from bit 0 upwards, and a null
   adds no value bits. Level entries are ``rep_bits + def_bits`` wide.

Write merging
   A word that completes is written at once. A partial value word is written
   once its oldest unwritten entry has waited two cycles, so entries that
   arrive in consecutive cycles share a write and each value reaches SRAM
   by edge 11. A partial level word gets the same two-cycle limit only when
   it holds a null, because the latency of a present entry is counted at its
   value word. Other partial level words wait until they complete or the
   page closes.

Ping-pong regions
   Each column owns 256 / ``COLUMNS`` = 32 words of each value SRAM and
   64 / ``COLUMNS`` = 8 words of each half of the level SRAM. A column's
   pages alternate between the two value SRAMs and the two level halves, so
   one page fills while the previous one waits for the reader.

Statistics
   Per column and bank, the page's minimum and maximum value (signed or
   unsigned), entry, null and record counts and the page sequence number.
   One comparator pair serves the lane, because at most one entry arrives
   per cycle. These form header words 0 to 3 when the page closes.

Page reader
   Closed pages queue in the order they closed, same-cycle closes in column
   order. The reader sends the four header words from flops, then the level
   words and the value words from SRAM, as 64-bit words on ``lp_``. Each
   SRAM port serves due writes first, then queued writes, and gives the
   reader the cycles left.

Column write mux
   The pack registers of all columns feed one write port per SRAM through a
   three-deep write queue. Every write job carries the slack of its oldest
   unwritten entry, and a job whose slack is zero is written in that cycle.
   Two jobs never run out of slack together, because each takes its
   deadline from a different entry and the lane takes at most one entry per
   cycle. This mux sits at the SRAM pins and is the lane's densest area.

No entry stalls once the input register has taken it. The lane's only
reason to refuse work is a column that is about to close a page while its
other bank still waits for the reader. The lane therefore lowers
``em_ready`` while the entries that can still arrive after it falls could
close such a page, and each entry that does arrive finds room.

Page capacity follows from the regions. With 8 columns a value region of
32 words holds 2048 values of 1 bit, 256 of 8 bits, 128 of 16, 64 of 32 or
32 of 64. A level region of 8 words holds ``8 x floor(64 / bits)`` entries,
for example 256 entries of 2 bits, 64 of 8 bits or 48 of 10 bits, and a
column with zero level bits has no level limit. A page closes at the first
of these limits or at 4095 entries, so a page is at most 4 + 8 + 32 = 44
words (11 beats).

Drain bound
~~~~~~~~~~~

Each lane SRAM has one port for fill writes and page reads, and the lane's
page port moves one 64-bit word per cycle. Over any stretch of traffic,
writes plus reads must fit in the cycles of each macro, and the words of the
pages closed must fit in the cycles of the page port. The following cases
assume one lane that takes one entry every cycle, which is the most
concentrated mapping the emit bus allows.

A list of 32-bit values in one column, with 8-bit levels
   Two values fill a word, so the filling value macro takes a write every
   second cycle (0.5 of its cycles). A page holds 64 entries, and the
   previous page's 32 value words are read from the other macro in the same
   64 cycles (0.5). The level macro takes one write per eight entries and
   8 reads per page (0.25). The page port carries
   4 + 8 + 32 = 44 words per 64 cycles (0.69). The lane keeps the rate.

32-bit values spread over the columns, with 8-bit levels
   When a column's entries are not in consecutive cycles, each partial value
   word is written once for its first value and again when the second
   completes it, so each entry costs one value write. Reads still cost 0.5
   per entry, so the two value macros together carry 1.5 accesses per cycle
   (0.75 of each on average). When all columns fill the same macro at once
   (as after reset, with equal rates) that macro takes a write every cycle
   and the reads go to the other one, which still fits with no cycle to
   spare. Level words of
   present entries are written once per eight entries. Nulls are the
   exception, because each isolated null writes its level word, so a lane
   that takes nulls for three or more of its columns in turn, every cycle,
   needs 1 + 1/8 level accesses per entry and falls to 1/1.125 = 0.89
   entries per cycle.

A list of 64-bit values in one column
   Each entry fills a word, so the filling macro takes a write each cycle
   and the page closes after 32 entries. The previous page's 32 value words
   must be read from the other macro in those 32 cycles, and the page port
   must also carry the 4 header words and at least one level word (a list
   with one bit each of rep and def packs 32 entries into one word). That is
   37 words per 32 entries, so the lane runs at no more than
   32 / 37 = 0.86 entries per cycle, and at 32 / 40 = 0.80 with 8-bit
   levels. Such a stream is over the bound, and the specification gives the
   rate.

Spreading columns over the four lanes divides each lane's share, and the
page output (four words per cycle) carries four lanes at their full page
port rate. The sustained workload in the testbench uses the most
concentrated column mapping that the bound allows.

Top level
---------

The top holds the register front end on ``reg_clk``, the core-side register
block and configuration master, the four-entry emit stage, the page arbiter
with a two-beat assembler per lane, the counters and the reset
synchronizers. ``rec_tvalid`` reaches the walker only while the top lets
records in (``enable`` at a record boundary, core out of reset), and the
top's ``rec_tready`` pin is the walker's ready under the same condition.

Register front end and crossing
   The requester's ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
   are captured on ``reg_clk`` and held. A request level crosses into the
   core domain through two synchronizer flops, and the core raises a done
   level that crosses back through two more. ``reg_ack`` and ``reg_rdata``
   come from ``reg_clk`` flops. The words beside the request are held
   stable for the whole crossing, so only the two levels are synchronized.

Register block
   The core-side registers of the register map (control, status, error,
   counters, ``COMMIT_LATENCY``). Schema, column and partition status
   registers are reached through the configuration master, which sends one
   ``cfg_`` request at a time to the addressed partition. Schema and column
   writes are refused unless the block is idle.

Emit stage
   A four-entry buffer next to the walker's emit pins. It decodes
   ``em_lane`` into one valid per lane and sends the head entry when that
   lane's registered ready is high. Its own ready to the walker is high only
   while three entries are free. A commit-only transfer passes in order and
   goes to no lane. ``em_commit`` reaches all four lanes when its transfer
   leaves the stage.

Page arbiter
   One assembler of two beats (eight words) per lane, round-robin over
   lanes that hold a complete beat, and the output register. A complete beat
   is four words or the page's last word. Two beats are needed because the
   assembler's ready is registered twice on its way to the lane. With room
   for one beat only, a lane moves 4 words in 7 cycles, and with two it
   keeps one word per cycle.

Counters
   Records accepted (last beats taken), records committed, pages sent, and
   the largest commit latency. The committed count is raised by a copy of
   the commit pulse delayed by five edges, so it rises at edge 12. The
   latency is timed for up to four records at once, and records taken
   while every timer is busy are counted but not timed.

Partition ports
---------------

Every partition port except scan and ``test_mode`` is driven from a flop and
captured into a flop on the other side, apart from the record input, which
passes from the top's pins through port buffers and the top's gating into
the walker's input register. ``COLUMNS`` is a constant of the package
``ncs_pkg`` (8), so the lane has no parameter that the top must override.

``ncs_walker``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock, and the synchronized core reset, registered again inside
   * - ``rec_tvalid``, ``rec_tlast``
     - 1
     - in
     - Record input, gated by the top (see Top level)
   * - ``rec_tdata``
     - 256
     - in
     - Record input data
   * - ``rec_tready``
     - 1
     - out
     - Record input ready, from a flop
   * - ``em_valid``
     - 1
     - out
     - Emit transfer
   * - ``em_ready``
     - 1
     - in
     - Registered ready of the top's emit stage
   * - ``em_lane``, ``em_col``
     - 2, 4
     - out
     - Destination. ``em_col = 15`` marks a commit-only transfer
   * - ``em_null``
     - 1
     - out
     - Null entry, ``em_value`` is zero
   * - ``em_value``
     - 64
     - out
     - Leaf value
   * - ``em_rep``, ``em_def``
     - 5, 5
     - out
     - Levels
   * - ``em_commit``
     - 1
     - out
     - Last transfer of a record
   * - ``em_idle``
     - 1
     - out
     - The walker holds no beat, step or entry and no record is open in it
   * - ``cfg_*``
     -
     -
     - Configuration slave (below)
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Test controls
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - Scan chains (``scan_out`` tied low until stitching)

``ncs_lane``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - As the walker
   * - ``em_valid``
     - 1
     - in
     - Entry for this lane
   * - ``em_ready``
     - 1
     - out
     - Registered ready (see Streams between partitions)
   * - ``em_col``
     - 4
     - in
     - Column, below ``COLUMNS``
   * - ``em_null``, ``em_value``, ``em_rep``, ``em_def``
     - 1, 64, 5, 5
     - in
     - Entry
   * - ``em_commit``
     - 1
     - in
     - One-cycle pulse for every record commit that leaves the top's emit stage
   * - ``lp_valid``
     - 1
     - out
     - Page word
   * - ``lp_ready``
     - 1
     - in
     - Registered ready of the top's page assembler
   * - ``lp_data``
     - 64
     - out
     - Page word
   * - ``lp_first``, ``lp_last``
     - 1
     - out
     - First (header word 0) and last word of a page
   * - ``lp_col``
     - 4
     - out
     - Column of the page
   * - ``lp_idle``
     - 1
     - out
     - Input and pack registers empty, no open page with an entry, no closed page waiting or being read
   * - ``cfg_*``
     -
     -
     - Configuration slave
   * - ``cfg_flush``
     - 1
     - in
     - One-cycle pulse: close every page that holds an entry
   * - scan
     -
     -
     - As the walker

Configuration slave ports are the same on all partitions: ``cfg_req`` (in,
a one-cycle pulse), ``cfg_we`` (in), ``cfg_addr[9:0]`` (in),
``cfg_wdata[31:0]`` (in), ``cfg_ack`` (out, a one-cycle pulse) and
``cfg_rdata[31:0]`` (out). The top raises ``cfg_req`` for one cycle with the
other inputs valid and holds them until ``cfg_ack``. The partition answers
with ``cfg_ack`` for one cycle, with ``cfg_rdata`` valid in that cycle, at
least one cycle after the request. Only one request is outstanding.
Addresses that hold no register read 0.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``cfg_addr``
     - Register
   * - walker
     - 0x000 + n
     - Schema node ``n`` (0 to 63)
   * - walker
     - 0x040
     - Status, bit 0 is ``em_idle``
   * - walker
     - 0x041
     - Error flags, write 1 to clear
   * - lane
     - 0x000 + c
     - Column settings (``c`` below ``COLUMNS``)
   * - lane
     - 0x040
     - Status, bit 0 is ``lp_idle``
   * - lane
     - 0x041
     - Record commits seen (32 bits)

Streams between partitions
--------------------------

The emit bus from the walker to the top, the emit bus from the top to each
lane and the page words from each lane to the top use one protocol. The
sender drives ``valid`` and data from flops. The receiver drives ``ready``
from a flop and takes every transfer that arrives. The sender registers
``ready`` and starts a transfer only in a cycle in which its registered copy
is high. Because ``ready`` is registered twice, a receiver that lowers it can
still get two transfers, so it keeps ``ready`` high only while it has room
for three more. No transfer is ever dropped or repeated.

A commit-only transfer (``em_col = 15``) carries ``em_commit`` and no entry.
The walker sends it for a record whose last step made no entry. The top
passes it through its emit stage in order with the entries and sends it to
no lane.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous and
active low at the top. Each is synchronized in the top on both assertion
and release, by two flops of its own clock, so no output changes
asynchronously to its clock. The core reset is also synchronized into
``reg_clk``. The partitions get the synchronized core reset on their
``rst_n`` port and register it once more at the boundary. No flop outside
the synchronizers has an asynchronous reset, because the kit's scan flops
have none.

The ports are gated from ``clk`` flops. ``rec_tready`` and ``pg_tvalid``
are held low from the first edge at which the synchronized core reset is
seen until the walker and lanes have left reset, which is one cycle after
the synchronizer releases, for the boundary register. ``reg_ack`` comes
from a ``reg_clk`` flop that does not rise while the ``reg_clk`` copy of
the core reset is asserted, and an acknowledge that is already high stays
high until ``reg_req`` falls.

The specification sets 60 ns as the minimum length of either reset. The
core domain alone needs only 4 ``clk`` cycles (4.7 ns): two synchronizer
flops, the boundary register and one cycle to clear the pipeline. The
longer path is the register port, which must see the core reset and bring
its handshake back to idle.

.. list-table::
   :header-rows: 1

   * - Step
     - Count
     - Time
   * - Core reset into ``reg_clk``
     - 2 ``reg_clk`` edges
     - 20 ns
   * - Handshake back to idle, register side
     - 2 ``reg_clk`` edges
     - 20 ns
   * - Handshake back to idle, core side, with the core's own 4 cycles
     - 2 + 4 ``clk`` edges (7.1 ns), rounded up to one ``reg_clk`` period
     - 10 ns
   * - Margin
     - one ``reg_clk`` period
     - 10 ns

The sum is 60 ns, which is 6 ``reg_clk`` periods or 51 ``clk`` periods. The
register reset alone needs 2 ``reg_clk`` edges plus the handshake's return,
which the same figure covers. In ``test_mode`` the reset synchronizers pass
their input straight through, so scan controls the resets from the pins.

Wrappers
--------

Memories, clock gates and synchronizers stand behind wrappers, so that the
RTL names no kit cell outside them.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Contents
   * - ``ncs_sram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
     - ``fakeram_256x128``
   * - ``ncs_sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - ``fakeram_256x64``
   * - ``ncs_sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - ``fakeram7_128x64``
   * - ``ncs_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gclk``
     - ``ICGx1_ASAP7_75t_L``
   * - ``ncs_sync``
     - ``clk``, ``d``, ``q`` (parameter ``WIDTH``)
     - Two flops per bit
   * - ``ncs_reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - Two flops. ``test_mode`` passes ``rst_n_in`` straight through

An SRAM reads and writes at the rising edge where ``ce`` is high. A write
stores ``wdata`` at ``addr``. ``rdata`` then shows the word that ``addr``
held before that edge, until the next edge. After an edge with ``ce`` low
``rdata`` is undefined, so each consumer registers what it needs in the
cycle after its read.

Sizing
------

``COLUMNS`` is planned at 8 and may be set from 6 to 10 once trial
synthesis gives the area, to bring the block nearest 118,000 placed cells.
It changes only the lane, and throughput does not depend on it. We expect a
column to cost about 2,000 cells (some 560 flops for its pack words,
statistics, counters and headers, and their logic), so one step of
``COLUMNS`` moves the block by about 4 x 2,000 = 8,000 cells, 7% of the
total. The count is taken from the trial placement with scan flops in,
without taps and fill. The hold buffers that the SRAM inputs will need are
reported beside it: 1,160 input pins (2 x 138 in the walker, 4 x 221 in the
lanes) at up to five buffers each is about 5,800 cells.

Areas come from the macro LEFs and an average cell of 0.14 um2. The average
is an estimate from the cell mix: one cell in five a scan flop
(``SDFHx1``, 1.35 x 0.27 um = 0.36 um2), the rest gates and buffers of about
0.085 um2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1404.5
     - 2 (walker)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 8 (2 per lane)
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.2
     - 4 (1 per lane)

Utilization here is standard-cell area over the core area that the macros
(and in the lane the notch) leave free. The lane is held at 51% so that
the second stepping, which adds about 8% to lane logic in the same
outline, lands at 0.51 x 1.08 = 55%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2, estimate)
     - Utilization
     - Free area (um2)
     - Macros and notch (um2)
     - Core (um2)
   * - Walker
     - 20,000 x 0.14 = 2,800
     - 54%
     - 5,185
     - 2,809
     - 7,994
   * - Lane
     - 22,000 x 0.14 = 3,080
     - 51%
     - 6,039
     - 1,766 + 375
     - 8,180
   * - Top
     - 10,000 x 0.14 = 1,400
     -
     -
     -
     - channels and strips

Sign-off reports utilization with the macros counted, so its figure for the
lane will read higher (about 59% at this estimate).

The first trial synthesis, run on RTL that was still being completed, gave
the figures below. They bear out the average cell area (0.14 to 0.15 um2)
and the small SLVT share, but not yet the cell counts, so ``COLUMNS`` stays
at 8 until a synthesis of the complete RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SLVT
     - Cell area (um2)
     - Average (um2)
   * - Walker
     - 9,973
     - 2,752
     - 2.9%
     - 1,524.9
     - 0.153
   * - Lane
     - 11,558
     - 2,153
     - 4.2%
     - 1,632.2
     - 0.141
   * - Top (own cells)
     - 10,311
     - 2,866
     - 0.2%
     - 1,527.6
     - 0.148

Floorplan
---------

Partitions route on M1 to M6, the top's signals go up to M7, and M8 and M9
carry power. M7 is vertical, so the top can cross a partition only from
north to south, and every horizontal top-level route runs in a channel.
Channels between partitions are 9.72 um (36 rows), inside the 10 um limit.
Each level has a 1.08 um core margin.

The floorplan script derives the outlines from the synthesized areas. The
lane height is chosen so that the die comes out at 1.6:1, with lane 0's
east edge on the keep-out's east edge and the keep-out at the middle of the
north edge. The walker spans the height of both lanes, the middle channel
and a 9.72 um south strip. At the estimates above this gives the following.

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um, estimate)
     - Place
   * - Die
     - 305.9 x 192.2 (1.59:1)
     -
   * - ``u_walker``
     - 44.7 x 190.1
     - west column, behind a 4.4 um strip of record port buffers
   * - ``u_lane0`` to ``u_lane3``
     - 100.5 x 85.3
     - 2 x 2, north lanes R0, south lanes MX
   * - Middle channel
     - 9.72 high
     - between the north and south lanes
   * - Centre channel
     - 9.72 wide
     - between the west and east lanes
   * - East strip
     - 34.1 wide
     - page arbiter and output registers
   * - South strip
     - 9.72 high
     - register block, ``reg_``, clock, reset and scan pins

::

         north edge                         keep-out (15 x 25)
         +--+--------+---+------------------[KO]--+----------------+---------+
         |p |        |   | u_lane0 (R0)       |   | u_lane1 (R0)   |         |
         |o | u_     |   |             lp_ -> |   |         lp_ -> |  east   |
         |r | walker |   | em_ cfg_           |   | em_ cfg_       |  strip  |
         |t |        +---+====================+===+================+         |
         |  |     em_ emit stage   middle channel                  |  page   |
         |b |        +---+====================+===+================+ arbiter |
         |u |        |   | em_ cfg_           |   | em_ cfg_       |         |
         |f |        |   | u_lane2 (MX)       |   | u_lane3 (MX)   |  pg_ -> |
         |  | SRAM   |   |             lp_ -> |   |         lp_ -> |         |
         |  |   SRAM +---+---- south strip: register block, reg_ pins ---+
         +--+--------+-------------------------------------------------------+
         west edge: rec_                                     east edge: pg_

Walker
   The two record buffer SRAMs stand side by side in the south of the
   column, the western one MY and the eastern one R0, so their pin edges
   face each other across the logic between them. The record input pins
   are on the west edge above the western SRAM, so the record input never
   crosses a macro. The emit, configuration, clock, reset and scan pins are
   on the east edge at the middle channel's height.

Lanes
   The north lanes are R0 and the south lanes MX, so each lane's ``em_``,
   ``cfg_``, clock, reset and scan pins face the middle channel, at the west
   end of that edge. ``lp_`` pins are on each lane's east edge at the end
   nearest the middle channel, clear of the notch. Lanes 0 and 2 send their
   pages down the centre channel and east along the middle channel, and
   lanes 1 and 3 face the east strip directly. Inside a lane (R0) the two
   value SRAMs stand along the north edge, the western one MY and the other
   R0, with a 20 um gap between their pin edges for the pack registers, the
   write mux and about five hold buffers per input pin. The level SRAM sits
   under the western value SRAM, also MY. Each macro is placed by a script
   that finds it by name.

Keep-out
   The 15 x 25 um keep-out at the middle of the north edge has no cells and
   no routing below M7. Each lane carries a 15 x 25 um notch at its
   north-east corner (in R0) with placement and M1 to M6 routing
   blockages. Only lane 0's notch holds the keep-out, and the other lanes
   keep theirs so that the four copies are one hardened block.

Top logic
   The emit stage sits in the channel beside the walker at the middle
   channel's height. The register block and its synchronizers sit in the
   south strip under the centre channel, above the ``reg_`` pins. The page
   arbiter and output registers fill the east strip, with the page output
   pins at mid-height on the east edge.

The middle channel carries the emit trunk (about 90 nets), the pages of
lanes 0 and 2 in its east half (about 150) and configuration (about 80).
Its busiest segment, just east of the centre channel, holds about 230 nets.
A 9.72 um channel has 9.72 / 0.048 = 202 tracks on M4 and
9.72 / 0.064 = 151 on M6, 353 horizontal tracks in all, so that segment
needs 65% of them. The longest emit or page route is about 150 um (lane 0's
pages from its east edge to the east strip).

Power
-----

Each partition has M1 and M2 rails on every row, M5 and M6 straps over its
area and over its SRAMs (whose supply pins are on M4), and its supply pins
on M6. The top has M8 and M9 straps over the whole die, dropped through M7
to the partitions' M6 pins. Its own rows in the channels and strips get M1
and M2 rails joined up to the straps. The nets are ``VDD`` and ``VSS``.

Static IR drop is limited to 3% per rail, at the typical corner (0.7 V),
which is 21 mV. The levels' drops add, so we split it as 2% (14 mV) for the
top's grid and 1% (7 mV) inside each partition. The SRAM power for the
analysis is that of the statement of work.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeram_256x128``
     - 4 mW
     - 2
     - 8 mW
   * - ``fakeram_256x64``
     - 2.5 mW
     - 8
     - 20 mW
   * - ``fakeram7_128x64``
     - 1.5 mW
     - 4
     - 6 mW

The logic's power comes from the sustained workload's activity. For the
analysis at the top, each rail is fed at points on its M9 straps on a
50 um grid, standing in for the accelerator's bumps. M9 is thin, so the
feed points follow the straps under each bump rather than a single point
per bump.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, both with
extracted parasitics. OCV is a 5% derate, early and late, on cells and
nets. The SRAMs have a typical view only, so they take 10%, and any
figure on an SRAM path is an estimate until a slow view exists. Clock
uncertainty is 35 ps for setup and 8 ps for hold on both clocks. The SDCs
are in ps and fF.

The top's port budgets are those of the statement of work.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
     - Left inside
   * - Record input (both directions)
     - ``clk``
     - 530 ps
     - 1176 - 530 - 35 = 611 ps
   * - Page output (both directions)
     - ``clk``
     - 470 ps
     - 1176 - 470 - 35 = 671 ps
   * - Register port (both directions)
     - ``reg_clk``
     - 4 ns
     - 10 - 4 - 0.035 = 5.97 ns

Partition ports are flop to flop through the top. A quarter of the period
(294 ps) goes to each partition and half (588 ps) to the top's wires and
its own flop, so each partition's SDC puts 0.75 x 1176 = 882 ps outside its
ports. After uncertainty a partition has 259 ps for a flop, a port buffer
and the wire to its pin, which is about twice what those take. The top's
half covers a route of up to 150 um with repeaters. The record input is the
exception. It reaches the walker's input register with no register in the
top, so the walker's record ports put 530 + 150 = 680 ps outside, where
150 ps is the top's strip of port buffers and gating, and the walker keeps
1176 - 680 - 35 = 461 ps.

The register port crossings carry only the two synchronized levels and
words held stable beside them. All paths between ``reg_clk`` and ``clk``
are bounded at one ``clk`` period with ``set_max_delay
-ignore_clock_latency``, with hold removed, and so are the paths from the
reset pins to the synchronizers and gates. There is no multicycle path.

Cells are LVT, with SLVT on at most 35% of them for the paths that need it.
The loop estimate above leaves room for LVT alone.

Flat timing across the hierarchy is a script of the project's own, which
reads each level's final netlist and parasitics at each corner.

Clock gating and scan
---------------------

Clock gates, each an ``ncs_clock_gate`` with its test enable on
``scan_en``, cover the schema table (written only while idle), each lane
column's page state, and the page arbiter's beat registers. These hold most
of the block's flops.

Scan is full. Each partition has four chains. The top has four of its own,
with its ``clk`` and ``reg_clk`` flops on separate chains, so that no chain
changes clock. The top joins the partitions' and its own chains into eight
chains at ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 6 are on
``clk`` and chain 7 is on ``reg_clk``. We expect about 25,000 ``clk`` flops
(about 3,300 in the walker, 4,700 in each lane and 3,000 in the top), so the
seven ``clk`` chains are each about 3,600 flops long and shift in 36 us at
100 MHz. Chain 7 holds the few hundred ``reg_clk`` flops. In ``test_mode``
the reset synchronizers are bypassed and the clock gates open on
``scan_en``. No chain ends on a synchronizer's first stage.

Verification
------------

A Python reference model shreds a token stream into pages as the
specification says. The top-level testbench is written from the
specification and compares ``pg_`` output with the model page by page. Its
runs cover directed schemas (flat, nesting to 15 levels, repeated groups
with absent and empty instances, all-absent records, end steps), random
schemas and records,
back-pressure on both streams and in every lane, register access during
traffic, each reset alone in mid-traffic and at its minimum length, and the
sustained workload.

Two runs print the figures that the top's sign-off holds to the
specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Limit
   * - ``leaves_per_cycle``
     - ``workload``
     - Entries per cycle over the steady-state window, from record 8 to
       the last record but 8, with the input never starved and the output
       always ready
     - at least 1.0
   * - ``entry_latency``
     - ``latency``
     - ``COMMIT_LATENCY`` after one-beat records that wait behind no other,
       from the last beat to the commit
     - at most 12

Sign-off also runs the testbench on the synthesized and final netlists,
and measures coverage and mutants. Our own scripts cover a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, flat timing, and the floorplan and
scan targets (utilization, keep-outs, pin sides, macro orientation, chains,
routing layers).
