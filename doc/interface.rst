Hopeite-NCS interface specification
===================================

Hopeite-NCS shreds row-major nested records into columnar pages. Records
arrive as field tokens on the record input, each leaf is given its
repetition and definition levels, absent leaves are filled in as nulls, and
every leaf entry is packed into the page of its column. Full pages leave on
the page output. A 32-bit register port loads the schema and the column
settings and reports status.

This document defines everything that can be seen at the ports and the
registers. The Python reference model in ``model/`` follows it exactly, and
the testbench compares the design against that model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). All stream ports are timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous to both clocks.

Both resets are synchronized inside the block, assertion and release alike,
so no output changes asynchronously to its own clock. Both clocks must run
while a reset is asserted.

Core reset alone (``rst_n`` low, ``reg_rst_n`` high) clears the whole core
domain: the record buffer, the walker, the emit path, all lane pages and
statistics, the page arbiter, the counters, the control register, the
schema table and the column settings. Open records and unsent pages are
lost. ``rec_tready`` and ``pg_tvalid`` are held low from the first
``clk`` edge at which the synchronized reset is seen until the walker and
lanes have left reset, so no beat is taken or offered while the logic behind
the port is in reset. A beat that completes before that edge is part of the
traffic that the reset discards. The register port keeps running: an access
that reaches the core domain while it is in reset waits, and completes
(``reg_ack`` rises) after the core leaves reset. ``reg_ack`` is driven from a
``reg_clk`` flop and is not raised while the ``reg_clk`` copy of the core
reset is asserted. An acknowledge that is already high stays high until the
requester lowers ``reg_req``, so the handshake is never broken from the
block's side.

Register reset alone (``reg_rst_n`` low, ``rst_n`` high) clears the
``reg_clk`` front end: ``reg_ack`` falls at the first ``reg_clk`` edge that
sees the synchronized reset, and a request in progress is abandoned. If the
core domain had already received that request, the core still carries it out
(a write takes effect, a read result is dropped). The core domain and the
streams are not affected. A request that is still high when ``reg_rst_n``
rises is served as a new access, so a requester that has seen ``reg_ack``
must lower ``reg_req`` before the reset ends.

Minimum reset lengths. Each reset must stay low for at least 60 ns
(6 periods of ``reg_clk``, 51 periods of ``clk``). Core reset passes two
synchronizer flops, one register at the partition boundary and one more
cycle to clear every pipeline stage, which is 4 ``clk`` cycles (4.7 ns); its
copy into ``reg_clk`` needs two ``reg_clk`` edges to assert and the
handshake's return to idle needs two more in each domain, which sets the
60 ns figure with one period of margin. Register reset needs two
``reg_clk`` edges to assert plus the handshake's return to idle, which is
covered by the same figure. A request may start in the first ``reg_clk``
cycle after ``reg_rst_n`` rises, and a beat may be offered in the first
``clk`` cycle after ``rst_n`` rises; both are taken once the logic behind
the port has left reset.

Record input
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rec_tvalid``
     - 1
     - in
     - AXI4-Stream valid
   * - ``rec_tready``
     - 1
     - out
     - AXI4-Stream ready. Never depends on ``rec_tvalid`` in the same cycle.
   * - ``rec_tdata``
     - 256
     - in
     - Two token slots, slot 0 in bits 127:0, taken first
   * - ``rec_tlast``
     - 1
     - in
     - Last beat of a record

A beat is taken at a ``clk`` edge where ``rec_tvalid`` and ``rec_tready``
are both high.

Token slot (128 bits, little-endian bit numbering within the slot):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``value``
     - Leaf value, low bits used up to the column's width
   * - 69:64
     - ``field_id``
     - Schema node of the leaf, or of the group for kind 2
   * - 71:70
     - ``kind``
     - 0 empty slot, 1 leaf, 2 empty group instance, 3 reserved
   * - 75:72
     - ``opens``
     - Groups on the node's path that begin a new instance just before it
   * - 79:76
     - ``closes``
     - Groups on the node's path that end just after it
   * - 127:80
     - reserved
     - Zero

For a leaf at depth ``d``, ``opens = o`` means that the groups at depths
``d-o`` to ``d-1`` on its path begin new instances before the leaf, and
``closes = c`` means that the groups at depths ``d-1`` down to ``d-c`` end
after it. For kind 2 on a group at depth ``k``, ``opens`` counts the
enclosing groups at depths ``k-o`` to ``k-1`` that open first, then the
group itself opens and closes with no leaf inside it, then ``closes`` counts
the enclosing groups at depths ``k-1`` down to ``k-c`` that end. The root
(node 0, depth 0) is never counted: it opens with the record and closes with
``rec_tlast``. So ``o`` and ``c`` are at most the node's depth less one.

``rec_tlast`` ends the record after the last non-empty slot of its beat. At
that point every group that is still open ends, innermost first, and then
the root. A beat with ``rec_tlast`` and two empty slots is legal and is
called an end step. A beat without ``rec_tlast`` and with two empty slots
adds no entry. It belongs to the record that the next ``rec_tlast`` ends, and
may be its first beat.

A record is given in schema order. Within a group instance, children appear
in ascending node order, every instance of a repeated child is contiguous,
and a group instance is opened only by the token that begins it. A record
has at most 64 entries, nulls included, and nesting of at most 15 groups
below the root.

A slot of kind 3, a kind 1 slot that names a group, or a kind 2 slot that
names a leaf is dropped as if it were empty and sets the matching bit of
``WALKER_ERROR``. Such a record is otherwise processed as far as it is well formed.

Schema
------

The schema is a table of 64 nodes, numbered in pre-order: node 0 is the
root, and a group's subtree is the contiguous range from the group to its
``last`` node. Each node is one 32-bit register (see the register map):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``leaf``
     - 1 for a leaf, 0 for a group
   * - 2:1
     - ``repetition``
     - 0 required, 1 optional, 2 repeated
   * - 7:3
     - ``depth``
     - 0 for the root; a leaf may be at depth 16, a group at most at 15
   * - 12:8
     - ``def_level``
     - Optional and repeated nodes on the path from the root, this node included
   * - 17:13
     - ``rep_level``
     - Repeated nodes on the path from the root, this node included
   * - 23:18
     - ``last``
     - Last node of the subtree (the node itself for a leaf)
   * - 25:24
     - ``lane``
     - Lane of a leaf's column
   * - 29:26
     - ``column``
     - Column within the lane, below ``COLUMNS``
   * - 31:30
     - reserved
     - Zero

The host writes the levels, depths and ranges. The block does not check them
against each other. Every group must contain at least one leaf. Nodes that
the schema does not use must lie outside the root's range. Two leaves may
share one column only if they never appear in the same record. Leaves
placed by the mapping rule (Lane pages, Drain bound) keep one entry per
cycle for every record.

Levels and nulls
----------------

Each leaf entry carries a repetition level (rep) and a definition level
(def) in the sense of the Dremel encoding, as five-bit numbers from 0 to 16.

A present leaf gets ``def`` equal to its node's ``def_level``. Its ``rep``
is found as follows.

1. If the token opens groups, let ``g`` be the shallowest one opened, at
   depth ``k``. If ``g`` is repeated and the last instance opened at depth
   ``k`` inside the current instance at depth ``k-1`` was an instance of
   ``g``, the new instance is a repeat and its level is ``g``'s
   ``rep_level``. Otherwise the new instance inherits the level of the
   instance at depth ``k-1``. Every deeper group that the token opens
   inherits the same level, and the leaf takes it.
2. If the token opens nothing, the leaf is a repeat when it is a repeated
   leaf and the previous leaf placed directly in the same parent instance
   was the same leaf. A repeat gets the leaf's own ``rep_level``. Any other
   leaf takes the level of its parent's instance.

The root's instance has level 0, so the first entry of each column in a
record has ``rep = 0``.

When a group instance ends, every leaf of the group's subtree that has no
entry in that instance gets a null entry. All the nulls of one token
(including those of ``rec_tlast``) are emitted after the token's own leaf,
in ascending node order. A null for leaf ``L`` takes ``def`` and ``rep``
from the innermost ending group that contains ``L``: ``def`` is that
group's ``def_level`` and ``rep`` is the level of the instance that ends.
The root's ``def_level`` is 0. Kind 2 therefore gives one null for every
leaf of the group, with the group's ``def_level`` and the level of the new,
empty instance.

Each null is an entry of its column, with no value. Entries are counted the
same way whether present or null.

Example. Schema ``repeated G { optional a; repeated H { required z } }``
(root 0, G 1, a 2, H 3, z 4; def levels 1, 2, 2, 2; rep levels 1, 1, 2, 2).
Record ``G{a=1, H{z=1}}, G{H{z=2}, H{z=3}}`` is the token stream
``a=1 (opens 1)``, ``z=1 (opens 1, closes 2)``, ``z=2 (opens 2, closes 1)``,
``z=3 (opens 1, closes 2)`` with ``rec_tlast``. Column a gets
``1 (rep 0, def 2)`` and ``null (rep 1, def 1)``; column z gets
``1 (0, 2)``, ``2 (1, 2)`` and ``3 (2, 2)``.

Throughput and latency
----------------------

The walker takes one token per cycle and emits one entry per cycle, nulls
included. While it emits nulls it takes no token. A token that produces no
entry (a group-only close with nothing missing) costs no cycle of its own
beyond its slot. An end step that produces no null costs one cycle, in which
a commit-only transfer is sent. The record buffer takes one step
per cycle, so beats with two non-empty slots are taken at one beat every
second cycle on average. ``rec_tready`` may take two such beats back to
back and then stay low for two cycles.

The latency of an entry is counted from the ``clk`` edge that takes its
beat to the edge at which the lane SRAM captures the entry's value word (or
level word for a null). For an entry that waits behind no other (record
buffer empty, no null fill or earlier token ahead of it, every ready high)
the latency is at most 12 cycles; the design gives 9, plus at most 2 of
write merging. In a stream that the lanes take at one entry per cycle
(Lane pages, Drain bound), with ``pg_tready`` high, an entry that waits
behind others is captured at most 2 cycles after the later of 12 cycles
from its own beat and one cycle after the bound of the entry ahead of it
(an end step without nulls counts as an entry).

The committed-record counter rises for a record once every entry of the
record has reached lane SRAM in this sense (its value word, or its level
word for a null). The register ``COMMIT_LATENCY`` holds
the largest number of ``clk`` cycles seen from taking a record's last beat
to its commit, which for a record that waits behind no other is at most 12.
A record's latency reaches the register one ``clk`` cycle after its commit.
A write that clears ``COMMIT_LATENCY`` and a latency that reaches it in the
same cycle meet in an order that is free: the register then reads either 0
or that latency.

Lane pages
----------

Each of the four lanes serves ``COLUMNS`` columns (6 in this revision). A
column has its own settings:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``width``
     - Value width code: 0 is 1 bit, 1 is 8, 2 is 16, 3 is 32, 4 is 64
   * - 3
     - ``signed``
     - Statistics compare values as signed numbers
   * - 6:4
     - ``rep_bits``
     - Bits of each entry's rep level in the level page, 0 to 5
   * - 9:7
     - ``def_bits``
     - Bits of each entry's def level in the level page, 0 to 5
   * - 31:10
     - reserved
     - Zero

A value keeps its low ``width`` bits. Levels keep their low ``rep_bits`` and
``def_bits`` bits. The host chooses widths that hold every level the column
can carry. A column with zero level bits must not receive nulls.

A page of one column is a sequence of 64-bit words: four header words, the
level words, then the value words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - Entries in the page, nulls included
   * - 0
     - 31:16
     - Null entries
   * - 0
     - 47:32
     - Records: entries with ``rep = 0``
   * - 0
     - 63:48
     - Page sequence number of the column, from 0 after reset, modulo 65536
   * - 1
     - 3:0
     - Column
   * - 1
     - 6:4
     - Width code
   * - 1
     - 7
     - Signed
   * - 1
     - 10:8
     - ``rep_bits``
   * - 1
     - 13:11
     - ``def_bits``
   * - 1
     - 31:16
     - Level words in the page
   * - 1
     - 47:32
     - Value words in the page
   * - 1
     - 55:48
     - Format version, 1
   * - 2
     - 63:0
     - Minimum of the page's values (sign- or zero-extended), 0 if none
   * - 3
     - 63:0
     - Maximum of the page's values, 0 if none

All other header bits are zero. Level entries are ``rep_bits + def_bits``
wide, rep in the low bits, and fill each level word from bit 0 upwards with
as many whole entries as fit in 64 bits. Values fill each value word from
bit 0 upwards, ``64 / width`` to a word; nulls take no value bits. Unused
bits are zero. A page with zero-width levels has no level words.

Page capacity. Each column owns ``256 / COLUMNS`` words (42) of each value
SRAM and ``64 / COLUMNS`` words (10) of each half of the level SRAM, and
alternates its pages between two banks. A bank holds 21 words of each value
SRAM, so a page holds 42 value words, striped word by word over the two
value SRAMs, and 10 level words in one half of the level SRAM. A page closes
right after the entry that leaves it without room for one more value of the
column's width, or without room for one more level entry, or that brings its
entry count to 4095. A page also closes when a flush reaches the lane and
the page holds at least one entry.

Closed pages are sent whole, one lane's pages in the order in which they
closed; pages closed in the same cycle go in ascending column order.

Drain bound. Each lane SRAM has one port, shared by fill writes and page
reads. A value word is written once it is full or after it has waited two
cycles. A level word is written once it is full, once it holds a null that
has waited two cycles, or when its page closes. The lane takes one entry
per cycle for every value width and level width, and for every mapping of
leaves to columns that meets the mapping rule below. Two record streams
need more than the ports give when one lane takes nearly every entry:

* Nulls that visit three or more columns of one lane in turn, every cycle.
  Each costs one level write plus its share of the page's level reads, more
  than the level SRAM's one access per cycle. Such a stream can be taken at
  no more than ``e / (e + 1)`` entries per cycle, where ``e = floor(64 /
  (rep_bits + def_bits))`` level entries fill a level word (0.889 with 8
  bits of levels, 0.857 with 10). The lane also loses the level SRAM's idle
  cycles at each page turn, restart and empty emit stage, and takes such a
  stream at no less than 0.825 entries per cycle, its rate at 10 bits of
  levels, the worst level width.
* Two 1-bit columns of one lane with column numbers of the same parity and
  no level bits, beside a 64-bit column of that lane, taking entries in
  turn every cycle. The partial words of both 1-bit columns lie in the same
  value SRAM, which takes a rewrite in two of every three cycles and cannot
  also serve its share of the 64-bit column's writes and reads at each
  page turn of the 1-bit columns. The stream is taken at 0.996 entries per
  cycle (the top testbench's ``narrow_columns`` shape, in both steppings).
  Two columns of 8 or 16 bits in the same place, or two 1-bit columns of
  different parity, are taken at one entry per cycle, because their
  partial words change SRAM every 24 cycles or sooner, or lie in different
  SRAMs.

Mapping rule. Both streams need one lane to take entries of three or more of
its columns in nearly every cycle. Every instance of a group gives every
leaf below it at least one entry, one per cycle, so over whole instances of
a repeated group (or whole records) a lane takes no larger share of the
entries than its share of the leaves below that group. Only further
instances of the repeated groups and leaves inside it add to this, and the
same holds for each of those one level down, or their entries go to one
column. The host keeps every record out of both streams by this rule: for
the root and for every repeated group with two or more leaves below it, no
lane holds more than half of those leaves. Leaf ``k`` of the schema in node
order (counting leaves only, from 0) placed in lane ``k mod 4`` and column
``k div 4`` meets the rule for every group, because the leaves below a group
are consecutive in node order. A lane then takes entries of more than one
column in at most every second cycle on average. Those entries need at most
0.6 level SRAM accesses per cycle and about half of each value SRAM's
cycles, and the entries of a single column that may fill the other cycles
are taken at full rate on their own. The entries that one instance gives a
lane, and those that the next instance gives it, may still come in
consecutive cycles (up to twelve over six columns), and the lane takes such
bursts at full rate. The rule is sufficient, not necessary, and it places no
limit on value widths or level widths.

The rule and the two exceptions are argued from port capacity, and they
were run on seeded random schemas (``make rate-regression`` at commit
4fe17a5). Eight schemas (seeds 1 to 8) of 7 to 24 leaves and up to 37
nodes, with groups nested up to eight deep, each carried four record sets
of about 33,000 entries (random, mostly null, long lists, and a mix of the
three), some 207,000 records. Every set ran in both steppings
under the rule and under three mappings against it: six leaves to a lane
in node order, the six leaves with the most entries in one lane, and every
narrow leaf beside a 64-bit leaf of one lane. Each of the 256 cases
measured a window of about 30,000 entries at 1.000 entries per cycle, so no
stream outside the two exceptions was found under one entry per cycle. In
the second stepping one of these cases, under a mapping against the rule,
lost a level word, and so does a directed stream under the rule that gives
one lane six nulls in a row (Second stepping, Level word writes). Both read
1.000 entries per cycle, and both are known misses of that stepping. The
regression samples these schemas only, so for every other schema the rule
still rests on the argument above.

A schema never has more leaves than the 24 columns. Two leaves may share a
column only if they never appear in the same record, and every record
gives every leaf within the root's range an entry, a null at the latest
when the root closes. A wider table is therefore split into several
schemas of at most 24 leaves, each shredded in a pass of its own after a
flush, and each pass can meet the rule.

Page output
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pg_tvalid``
     - 1
     - out
     - AXI4-Stream valid
   * - ``pg_tready``
     - 1
     - in
     - AXI4-Stream ready
   * - ``pg_tdata``
     - 256
     - out
     - Four page words, word ``4i`` in bits 63:0
   * - ``pg_tkeep``
     - 32
     - out
     - Valid bytes; all ones except on a page's last beat
   * - ``pg_tlast``
     - 1
     - out
     - Last beat of a page
   * - ``pg_tid``
     - 6
     - out
     - Lane in bits 5:4, column in bits 3:0

Each page leaves as ``ceil(words / 4)`` beats. Bytes are little-endian: byte
0 of a word is bits 7:0, and byte ``b`` of the beat is ``pg_tdata[8b+7:8b]``.
A last beat with ``n`` valid words has ``pg_tkeep`` bits ``8n-1:0`` set and
zero data above them. Beats of different lanes may interleave, and the
arbiter takes complete beats from the lanes in round-robin order. Beats of
one page are never interleaved with beats of another page of the same lane,
so ``pg_tid`` with ``pg_tlast`` delimits every page.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - Request, held high until ``reg_ack`` rises
   * - ``reg_ack``
     - 1
     - out
     - Acknowledge, held high until ``reg_req`` falls
   * - ``reg_we``
     - 1
     - in
     - Write when high
   * - ``reg_addr``
     - 12
     - in
     - Word address
   * - ``reg_wdata``
     - 32
     - in
     - Write data
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid while ``reg_ack`` is high

The port is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` once the access is done, the requester lowers ``reg_req``,
and the block lowers ``reg_ack``. A new request starts only after
``reg_ack`` has fallen. Every access is carried out in the core domain, in
the order received. An address that holds no register reads 0 and ignores
writes, and is still acknowledged.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x4E435301
   * - 0x001
     - ``CONTROL``
     - RW
     - Bit 0 ``enable``, bit 1 ``flush`` (write 1 to request; reads 1 until done)
   * - 0x002
     - ``STATUS``
     - R
     - Bit 0 ``idle``, bit 1 ``in_record``, bit 2 ``flush_pending``, the same as ``CONTROL.flush``
   * - 0x003
     - ``ERROR``
     - R, W1C
     - Bit 0 ``refused``: a schema or column write while not idle
   * - 0x004
     - ``RECORDS_ACCEPTED``
     - R
     - Records whose last beat was taken
   * - 0x005
     - ``RECORDS_COMMITTED``
     - R
     - Records whose entries are all in lane SRAM
   * - 0x006
     - ``PAGES_SENT``
     - R
     - Pages whose last beat left on ``pg_``
   * - 0x007
     - ``COMMIT_LATENCY``
     - R, W clears
     - Largest last-beat-to-commit latency seen, in ``clk`` cycles
   * - 0x400 + n
     - ``SCHEMA[n]``
     - RW
     - Schema node ``n``, 0 to 63
   * - 0x440
     - ``WALKER_STATUS``
     - R
     - Bit 0: the walker holds no step or entry
   * - 0x441
     - ``WALKER_ERROR``
     - R, W1C
     - Bit 0 reserved kind, bit 1 kind does not match the node
   * - 0x800 + 0x100 l + c
     - ``COLUMN[l][c]``
     - RW
     - Settings of lane ``l``, column ``c``
   * - 0x840 + 0x100 l
     - ``LANE_STATUS[l]``
     - R
     - Bit 0: the lane holds no entry and no page
   * - 0x841 + 0x100 l
     - ``LANE_COMMITS[l]``
     - R
     - Record commits seen by lane ``l``

Counters are 32 bits and wrap. ``ERROR`` bits are sticky until written with
1. Schema and column registers read back their defined fields as written,
with reserved bits as 0, and are cleared by core reset.

Control and idle
----------------

``enable`` lets records in. Clearing it takes effect at the next record
boundary: a record whose first beat was taken is taken to its end, and then
``rec_tready`` stays low. Setting it lets the next record in.

``idle`` is high when ``enable`` is low, no record is open at the input, the
record buffer, the walker, the emit path and the lane pipelines are empty,
no column holds an open page, and every closed page has been sent.

A schema or column write is carried out only while ``idle`` is high. Any
other time it is refused: the register keeps its value, ``ERROR.refused``
is set, and the access is still acknowledged. Reads are always allowed.

``flush`` closes every open page, but only after every entry taken before
the flush request has reached lane SRAM. The request waits until the input
is between records and the record buffer, the walker and the emit path are
empty; the lanes then close every page that holds an entry. With ``enable``
high and records arriving without a gap this point may never come, so a
host that wants all data out clears ``enable``, sets ``flush`` and waits for
``idle``. A flush written while one is pending is merged with it. The
``flush`` bit reads 1 until the lanes have been told to close their pages.

Ordering cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Schema or column write during traffic, or after ``enable`` is cleared but before ``idle``
     - Refused, ``ERROR.refused`` set, pages unchanged
   * - Schema or column write at ``idle``
     - Carried out; the next record uses it
   * - ``flush`` while pages are draining
     - Pages already closed keep their order; the flush closes the open pages after them
   * - Two lanes with a complete beat at the arbiter in one cycle
     - Round-robin, both sent, order between lanes free
   * - Register access while the core is in reset
     - Waits, completes after the core leaves reset
   * - Register access while ``reg_rst_n`` is asserted
     - Not acknowledged, but an acknowledge may still rise in the first two ``reg_clk`` edges of the reset; the request is ignored until the reset ends
   * - Request or beat in the first cycle after a reset ends
     - Taken as soon as the logic behind the port is out of reset, never lost

Test ports
----------

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``.
``scan_en`` opens every clock gate whatever ``test_mode`` is, so it must be
held low while ``test_mode`` is low. Each ``scan_out`` bit is the
output of its chain's last flop, so it toggles with that flop in normal
operation and has no meaning outside scan shift. The chains are stitched
in the layout, and the RTL ties ``scan_out`` low.
In scan shift (``test_mode`` and ``scan_en`` high) the eight chains shift at
100 MHz on both clocks; chains 0 to 6 are on ``clk`` and chain 7 on
``reg_clk``. ``test_mode`` bypasses the reset synchronizers.

Second stepping: run-length coded levels
----------------------------------------

The second stepping (revision B) codes the levels of each column as runs. An
entry whose (rep, def) pair equals that of the entry before it in the same
column adds one to a 12-bit run counter instead of packing a level entry of
its own. The ports, the registers, the value words, the statistics, the SRAM
regions and the order of pages stay as in the sections above, and ``ID``
reads the same value in both steppings. Pages of the second stepping carry
format version 2 in header word 1, which is how the host tells them apart.

Runs
~~~~

Each column keeps the pair of its open run and its count. The pair is
compared as it is stored, in its low ``rep_bits`` and ``def_bits`` bits. An
entry with the same pair as the open run adds one to the count, as long as
the run's slot can hold it (Slots). Any other entry ends the open run and
starts a new one with a count of 1, and so does the first entry of every
page. A run holds only nulls or only present entries, because a present
entry has its node's ``def_level`` and a null a smaller one.

Page format
~~~~~~~~~~~

A version-2 page is four header words, the level section and the value
words. Header and value words are defined as in Lane pages, with two changes
in header word 1: bits 55:48 hold format version 2, and bits 31:16 count the
words of the whole level section, its run-length header included.

The level section starts with the run-length header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Runs in the page, which is the number of slots
   * - 31:16
     - Entries covered by the runs, equal to the entry count in header word 0
   * - 36:32
     - Entry slot width, ``rep_bits + def_bits + 1``
   * - 63:37
     - Zero

The run words follow, with one slot for each run.

Slots
~~~~~

Let ``l`` be ``rep_bits + def_bits``. A slot starts with the run's pair, rep
in its low ``rep_bits`` bits and def in the next ``def_bits`` bits, followed
by a kind bit:

.. list-table::
   :header-rows: 1

   * - Kind bit
     - Slot
     - Width
     - Contents
   * - 0
     - Entry slot
     - ``l + 1``
     - A run of one entry
   * - 1
     - Run slot
     - ``l + 13``
     - A run of 2 to 4095 entries, its count in the 12 bits above the kind bit

A run that does not repeat therefore costs one bit more than a level entry
of the first stepping, and only a run of two or more entries carries a
count.

Slots are placed in the order in which their runs started, and they fill
each run word from bit 0 upwards. A new run always takes an entry slot,
placed right after the open slot if ``l + 1`` bits are left in that word,
and otherwise at bit 0 of the next run word. An entry that repeats the pair
of a run of one turns its entry slot into a run slot with a count of 2, but
only if the wider slot still fits in the word. Where it does not, the entry
starts a new run with the same pair instead. A slot never moves, so a level
word that was written never loses a slot, and two neighbouring slots hold
the same pair only behind an entry slot that could not grow. A decoder adds
their counts. Unused bits are zero.

A column with zero level bits has no level section. Its pages have no
run-length header and no run words, the level-word count in header word 1 is
0, and apart from the version they are the same as in the first stepping.

Page close
~~~~~~~~~~

A column's level region keeps its 10 words in each half of the level SRAM
and holds only the run words. The lane sends the run-length header from
flops between header word 3 and the first run word. The header is therefore
the first word of the page's level section, as sent, without taking a word
of the region. A page is at most 4 + 1 + 10 + 42 = 57 words (15 beats), one
word more than in the first stepping. The page output takes pages of any
length, beat by beat (Page output), so the top is the same for both.

A page closes right after the entry that leaves the last of its 10 run words
without room for one more entry slot, that is when the open slot lies in
that word and ends less than ``l + 1`` bits below bit 64. It also closes
right after the entry that leaves it without room for one more value of the
column's width, or the entry that brings its entry count to 4095. A flush
closes every page that holds an entry, as in Lane pages. The page's next
entry always finds room, because it either adds one to a run slot, grows an
entry slot in place where the run slot fits, or takes one entry slot.

A page of entry slots alone holds ``10 x floor(64 / (l + 1))`` entries,
where the first stepping's level region held ``10 x floor(64 / l)``:

.. list-table::
   :header-rows: 1

   * - ``l``
     - Entry slots per word
     - Entries per page without repeats
     - First stepping
   * - 1
     - 32
     - 320
     - 640
   * - 2
     - 21
     - 210
     - 320
   * - 3
     - 16
     - 160
     - 210
   * - 4
     - 12
     - 120
     - 160
   * - 8
     - 7
     - 70
     - 80
   * - 10
     - 5
     - 50
     - 60

A run slot takes fewer bits than its entries took in the first stepping once
the run is longer than ``13 / l + 1`` entries, for example six entries with
3 bits of levels.

The rules at the limits follow from these.

Counter limit
   A run counts at most 4095 entries, which is also the page's entry limit.
   A run reaches 4095 only when it is the whole page, and the page closes
   with it. The next entry starts a new run in the next page even when its
   pair is the same, so the counter never wraps or saturates inside a page.

Run across a page close
   Every close ends the open run, whatever closed the page. The next page
   starts with a new run even when its first pair equals the last pair of
   the page before, so each page can be decoded on its own.

Flush in a run
   A flush that finds a run open closes the page with that run as its last
   slot, with the count reached so far. The column's next entry starts a new
   run in a new page.

Page of one run
   When every entry of a page has the same pair, the level section is two
   words: a run-length header with one run, and one run word whose single
   slot counts every entry of the page (an entry slot for a page of one
   entry, a run slot otherwise).

Level word writes
~~~~~~~~~~~~~~~~~

The open run and the other slots of its word are held in the column's level
pack register. A level word is written to lane SRAM once a null that it
counts has waited two cycles, and when a slot starts in the next word or its
page closes, if it changed since its last write. A null that only extends the open run is counted by the word
that holds that run, so the word is written again with the new count within
two cycles, as for a null that starts a run. A present entry that only
extends a run forces no write, because its latency is counted at its value
word. The 12-cycle latency bound and the commit rule of Throughput and
latency therefore hold with a run open. When a record's commit is counted,
the level word in SRAM holds the open run with a count that includes every
null of the record. A word that was written early is written again as its
runs grow, and its final counts are written when a slot starts in the next
word or at page close.

The drain bound of Lane pages holds with ``e`` the entries that a closed
level word holds. For runs of one entry that is ``e = floor(64 / (l + 1))``
(16 with 3 bits of levels, 7 with 8 bits, 5 with 10 bits), and for runs of
two it is the fewest, 8, 6 and 5. Nulls that start a new run in three or
more columns of one lane in turn, every cycle, can be taken at no more than
``e / (e + 1)`` entries per cycle: 0.94 with 3 bits of levels, 0.875 with 8
and 0.83 with 10, and nulls in runs of two at 0.889, 0.857 and 0.833. The
lane takes them at no less than 0.798, its rate at 10 bits of levels, the
worst level width, in runs of two as well. Nulls that only
extend long runs still write their level words through, one write for each
null, and their pages hold few level words to read. Present entries cost at
most 0.4 level SRAM accesses each and keep one entry per cycle. The plan
derives the bound for each shape (Drain bound of the second stepping).

A null that starts a slot in the next word while the word before holds a
present entry not yet written costs two level writes: the final write of
the word before and its own. That happens at most once per level word of a
column, so it adds at most ``1 / e`` of an access per entry, and with ``e``
at least 5 the mapping rule of Lane pages keeps every record at one entry
per cycle in this stepping too. Such nulls in consecutive cycles in several
columns of one lane can still come faster than the level SRAM drains them,
even under the mapping rule, and every one of those writes must be kept
until the port is free.

Example
~~~~~~~

Take the schema of the example in Levels and nulls, with column ``a`` at
lane 0, column 3, as 16-bit unsigned values with ``rep_bits`` 1 and
``def_bits`` 2. Three records arrive: ``G{a=5}, G{a=6}, G{a=7}, G{}, G{},
G{}``, then ``G{a=8}``, then a record with no token. Column ``a`` gets eight
entries in five runs. With 3 bits of levels an entry slot is 4 bits wide and
a run slot 16 bits:

.. list-table::
   :header-rows: 1

   * - Entries
     - rep
     - def
     - Count
     - Slot
     - Bits
   * - 5
     - 0
     - 2
     - 1
     - 0x4
     - 3:0
   * - 6, 7
     - 1
     - 2
     - 2
     - 0x002D
     - 19:4
   * - null, null, null
     - 1
     - 1
     - 3
     - 0x003B
     - 35:20
   * - 8
     - 0
     - 2
     - 1
     - 0x4
     - 39:36
   * - null
     - 0
     - 0
     - 1
     - 0x0
     - 43:40

Entry 6 takes an entry slot at bits 7:4, and entry 7 turns it into a run
slot at bits 19:4 with a count of 2. All five slots fit in run word 0. A
flush then closes the page, which is seven words (two beats):

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Contents
   * - 0
     - 0x0000000300040008
     - 8 entries, 4 nulls, 3 records, sequence 0
   * - 1
     - 0x0002000100021123
     - Column 3, width code 2, ``rep_bits`` 1, ``def_bits`` 2, 2 level
       words, 1 value word, version 2
   * - 2
     - 0x0000000000000005
     - Minimum
   * - 3
     - 0x0000000000000008
     - Maximum
   * - 4
     - 0x0000000400080005
     - Run-length header: 5 runs, 8 entries, entry slots of 4 bits
   * - 5
     - 0x0000004003B002D4
     - Run word 0
   * - 6
     - 0x0008000700060005
     - Values 5, 6, 7 and 8

While the page is open, run word 0 is written through after each null. It
reads 0x00000000003002D4 within two cycles of the first null, which starts
the third run, and 0x0000000003B002D4 within two cycles of the third null.
The fourth run (entry 8, a present value) changes the word without forcing a
write, and the last null (an entry slot of pair 0) writes it again within two
cycles.
