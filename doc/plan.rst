Hopeite-NCS design plan
=======================

Hopeite-NCS turns row-major nested records into column pages. Record beats
enter the walker, which decodes each token slot into a step, looks the step's
node up in the schema, and runs it through the depth-stack loop that gives
every leaf its repetition and definition levels. Nulls for absent leaves
follow the step that ends their group. The walker sends one entry per cycle
to one of four lanes through a buffer in the top. Each lane packs the values
and levels of its columns into SRAM pages, and the top interleaves the
closed pages onto the page output. Behaviour at the block's ports is given
in the Hopeite-NCS interface specification.

Levels and instances
--------------------

The walker and the lane are hardened once each, and the top places one
walker and four copies of the lane. Each level has its own sign-off
configuration named after its module, and the second stepping's lane has
one more with the same lane limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Placed cells
     - Macros
   * - Walker
     - ``ncs_walker``
     - ``u_walker``
     - 18,080
     - 20,968
     - 2 x ``fakeram_256x128`` (record buffer)
   * - Lane
     - ``ncs_lane``
     - ``u_lane0`` to ``u_lane3``
     - 33,650 each
     - 37,083 each
     - 2 x ``fakeram_256x64`` (value pages), 1 x ``fakeram7_128x64`` (level pages)
   * - Top
     - ``ncs_top``
     -
     - 9,343
     - 18,746
     - none of its own

The counts are those of the final layouts (``make route`` on commit
50d62ba for the partitions and 8eeb5a1 for the top), and the section RTL
freeze compares them with the first pass.

``COLUMNS``, the number of columns per lane, is 6. It is a constant in
``ncs_pkg`` and changes only the lane. Trial synthesis (runs/ record
trial_synthesis) gave 29,540 lane cells at 8 columns and 23,671 at 6, with
the walker at 18,080 and the top at 9,595. A column therefore costs about
2,935 lane cells, or 11,700 for the block, and the block came to 145,835
synthesized cells at 8 columns and 122,359 at 6. Six is the smallest value
that the statement of work accepts (6 to 10) and the nearest to 118,000.

Placed cells are counted after detailed placement with the scan flops in,
without taps and fill. The trial placement (runs/ record trial_placement)
gave 130,373 for the block at 6 columns, 10.5% over 118,000. The input hold
rule (see Lane) then raised the lane to the figures in the table, which
brings the block to 19,261 + 4 x 25,505 + 11,208 = 132,489 placed cells, 12%
over. The hold buffers that the SRAM inputs will need after the clock tree
are reported beside the count: 1,160 input pins (2 x 138 in the walker, 4 x
221 in the lanes) at up to five buffers each is about 5,800 cells.

Clocks and modes
----------------

``clk`` runs at 1176 ps (850 MHz) and reaches the walker, the lanes, the
top's datapath and its core-side registers. ``reg_clk`` runs at 10 ns
(100 MHz) and reaches only the register port front end in the top. The two
are asynchronous. In ``func`` both run at speed with ``test_mode``
and ``scan_en`` low. In ``shift`` both run at 100 MHz with those two high.

Pipeline and latency
--------------------

The specification bounds the latency of an entry that waits behind no other
at 12 cycles, from the beat to the lane SRAM write, and the stages are
counted against it. The edges below follow one entry with the record buffer
empty, no null fill ahead of it and every ready high.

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

That is 9 edges against 12. Two of the spare cycles go to write merging in
the lane, where a partly filled word may wait up to two cycles for the next
entry, so the lane's part takes at most five edges (7 to 11). The third
covers the second step of a two-step beat, which leaves the walker one cycle
behind the first. An entry that waits behind others leaves later by one
cycle for every entry ahead of it (the entries behind a null fill, or a
backlog in the record buffer), and the bound does not cover those.

The committed-record count relies on the lane's part being bounded and
never stalled. The commit (``em_commit``) leaves the top's emit stage at edge
6 with the record's last transfer and enters the lanes at edge 7. The top
passes its own copy through four flops, and the committed-record counter
rises five edges after the emit stage, at edge 11, together with the latest
write of the record. ``COMMIT_LATENCY`` counts from the edge that takes the
record's last beat to the counter's edge. A one-beat record gives 11 when its
commit travels with its first slot and 12 when it comes on its second slot.
No cycle is left for another register on the emit path.

Walker
------

The walker is a pipeline around one loop that cannot be pipelined.

Input register and decoder
   The beat is captured, and each non-empty slot becomes one step (a leaf or
   an empty group instance) with its open and close counts. A beat with
   ``rec_tlast`` and two empty slots becomes an end step. Malformed slots
   are dropped here and set the error flags.

Record buffer
   A 512-step FIFO (eight records of 64 entries) over the two 256x128 SRAMs,
   used as even and odd banks. A write that meets a read on one bank waits
   in a short step queue. The write side takes one step per cycle, so a
   two-step beat holds ``rec_tready`` low for one cycle, and ``rec_tready``
   also falls while the queue or buffer lacks room for a beat. With nothing
   in the SRAMs a step passes straight to a three-entry output queue.

Schema lookup
   The 64-node table is held in flops and written through ``cfg_`` while
   the block is idle. The lookup prepares what the loop needs a cycle ahead
   (the node's attributes, the depth to read, one-hot masks of the depths to
   write and to invalidate), and finds the nulls that the step's closes will
   produce against the seen vector as it will stand in the loop.

Depth-stack loop and null fill
   Sixteen stack entries in flops, one per depth, each with the instance's
   repetition level, the last child seen at that depth and a valid bit.
   After the step's own entry, its nulls leave one per cycle from a pending
   mask, and the input waits meanwhile.

Emit register
   One entry per cycle on ``em_``, with ``em_commit`` on the record's last
   transfer, or on a commit-only transfer (``em_col`` = 15) when the
   record's last step makes no entry.

The loop must finish a step in one cycle because the next step's read may
hit the entry just written (a repeat of the same group, for example), and a
bypass of the whole read, compare and write would be the loop again. In one
cycle it reads the parent entry of the shallowest group that the step opens
(or of the leaf, when it opens nothing), compares that entry's last child
with the step's node range to tell a repeat from a new instance, and writes
the level and the new last child over the masked range of depths.

We estimate the loop at about 500 ps at the slow corner in LVT, against
1141 ps after uncertainty: a scan flop's clock-to-output (73 ps), about 15
gate levels at 20 to 30 ps, about 40 ps of fanout to the 16 entries, and
setup. Any logic that wants to join it must move to the lookup stage.

Lane
----

A lane serves six columns. An entry is taken into the input register,
shifted into place and merged into its column's value and level pack
registers at the next edge, and written to SRAM from there.

Pack registers
   Each column has one value word and one level word in flops. Values are
   packed by width (1, 8, 16, 32 or 64 bits) from bit 0 upwards, and a null
   adds no value bits. Level entries are ``rep_bits + def_bits`` wide.

Write merging
   A word that completes is written at once. A partial value word is written
   once its oldest unwritten entry has waited two cycles, so entries in
   consecutive cycles share a write. A partial level word gets the same
   limit only when it holds a null, because a present entry's latency is
   counted at its value word. Other partial level words wait until they
   complete or the page closes.

Ping-pong regions
   Each column owns 256 / 6 = 42 rows of each value SRAM (rows 42c to
   42c + 41 for column c) and 64 / 6 = 10 words of each half of the level
   SRAM, and the remaining 4 rows of each are unused. The value rows are
   split into two banks of 21 rows, and bank b takes rows 42c + 21b to
   42c + 21b + 20 in both SRAMs. Value word k of a page lies in SRAM
   (k + c + b) mod 2 at row 42c + 21b + k / 2, so a page alternates between
   the SRAMs word by word, and the two banks of a column start on opposite
   SRAMs. The level SRAM's two halves are the level banks. A column's pages
   alternate between its two banks, so one page fills while the previous
   one waits for the reader. For example, page word 5 of column 1 in bank 1
   is in SRAM 1 at row 42 + 21 + 2 = 65.

   The bank term matters for short pages. A column with 10-bit levels and
   1-bit values closes its page after 60 entries and one value word. Without
   the term, columns 0, 2 and 4 would keep that word in SRAM 0 in both
   banks, write SRAM 0 in every cycle at one entry per cycle, and never let
   the reader at the closed page. With it, the bank being filled and the
   bank being read sit on opposite SRAMs.

Statistics
   Per column and bank, the page's minimum and maximum value (signed or
   unsigned), entry, null and record counts and the page sequence number.
   One comparator pair serves the lane, because at most one entry arrives
   per cycle. These form header words 0 to 3 when the page closes.

Page reader
   Closed pages enter a 16-slot queue in the order they closed, same-cycle
   closes in column order. Each value SRAM has its own read pointer, which
   walks the queue and reads the page words that lie in its SRAM whenever
   the write port leaves that SRAM free, into a 16-word read-ahead buffer of
   its own (32 words for the lane). The pointers run on into the next closed
   page, so no free cycle is lost at a page turn. The depth comes from the
   longest phase in which one SRAM takes nearly all writes. Three 8-bit
   columns of one parity stay on one page word for 8 records, so at one entry
   per cycle next to a 64-bit column one SRAM is free in 4 of 32 cycles and
   the other in 28. The sender needs the words of both SRAMs in turn, so the
   free side must read about 16 words ahead for the reader to keep up when
   those pages close. In simulation that shape ran at 0.980 entries per
   cycle with 8 words per side, 0.993 with 12 and 1.000 with 16.

   The sender follows the pointers and sends each page as word pairs on
   ``lp_``: two header beats from flops, the level words, read at one per
   cycle into a 4-word buffer, and the value words from the two read-ahead
   buffers. Each page starts on a new beat, and a page with an odd word
   count ends with a one-word beat (``lp_single``).

Column write mux
   The pack registers of all columns feed one write port per SRAM through a
   three-deep write queue. A value word goes to the SRAM of its page word.
   Every write job carries the slack of its oldest unwritten entry, and a
   job whose slack is zero is written in that cycle. Two jobs never run out
   of slack together, because each takes its deadline from a different
   entry and the lane takes at most one entry per cycle. Each port serves
   due writes first, then queued writes, and gives the reader the cycles
   left. This mux sits at the SRAM pins and is the lane's densest area.

A 42-word value region holds 2,688 values of 1 bit, 336 of 8 bits, 168 of
16, 84 of 32 or 42 of 64. A 10-word level region holds
``10 x floor(64 / bits)`` entries, for example 320 entries of 2 bits, 80 of
8 bits or 60 of 10 bits, and a column with zero level bits has no level
limit. A page closes at the first of these limits or at 4095 entries, but
with six columns the largest page holds only 2,688 entries. A page
is at most 4 + 10 + 42 = 56 words (28 beats on ``lp_``, 14 on the page
output).

Input hold
~~~~~~~~~~

No entry stalls once the input register has taken it, so the lane refuses
work ahead of time instead. ``em_ready`` is registered, and the emit stage
registers it again before its own output register, so after the lane lowers
``em_ready`` the entry in its input register and four more can still arrive.
Every rule below therefore looks five entries ahead. The emit stage sends an
entry to a lane in cycle ``k`` only if that lane's ``em_ready`` was high in
cycle ``k - 2``. A sender that answered one cycle later would overrun the
look-ahead, which the lane testbench shows (Verification, Lane testbench). A bank of a column is
busy from the close of its page until the sender has sent that page's last
beat. The reader is in a page once the sender has sent the page's header,
and it has passed a value word once both value read pointers have read it
and a level word once the sender has read it. The header words are built
from the bank's counters and statistics, which the next page in that bank
overwrites, so the value read pointers running ahead never let a column into
a bank whose header is still unsent. Lane assertions check that a closed
page's header stays unchanged until it is sent.

A column holds the lane (``em_ready`` falls at the next edge) in three cases:

#. A word of a page that a flush closed has not been written yet.
#. Its open page is in a busy bank. The column may go on only while the
   reader is in that bank's page and has passed the next five value and
   level words that the column would write, and the open page cannot close
   within five entries. A page in a busy bank never closes before the reader
   is done, because the close rewrites the bank's header.
#. Its open page can close within four more entries while the other bank is
   busy. The column may go on when the reader is already in the other
   bank's page and has passed its first five value and level words. Its next
   page then starts in that bank behind the reader.

Because the reader takes whichever value SRAM the column does not write, a
column that refills a bank behind the reader does not slow the reader down.
A 64-bit list in one column therefore keeps one entry per cycle: its page
closes after 42 entries, the previous page of the other bank is read in
those 42 cycles, and the next page starts in that bank a few words behind
the reader. A column waits only when the reader has not yet reached the
busy bank's page, for example behind other columns' pages that closed
earlier.

A flush closes every open page in one cycle, which keeps their order. It
waits, with ``em_ready`` low, while any column's open page with an entry is
in a busy bank.

Drain bound
~~~~~~~~~~~

Every SRAM of a lane has one port, shared by fill writes and page reads, so
one entry per cycle holds only where the accesses of each shape fit in the
cycles of each macro and the page words fit on ``lp_``. The figures below
are per entry, for one lane that takes an entry every cycle, which is the
most concentrated mapping that the emit bus allows. ``w`` is the value
width, ``l`` the level bits (``rep_bits + def_bits``, at most 10), and
``e = floor(64 / l)`` the level entries in a level word.

A page of ``n`` entries holds ``V = ceil(n w / 64)`` value words and
``L = ceil(n / e)`` level words, and closes at the first of 42 value
words, 10 level words or 4095 entries. Its value words are read once, its
level words are read once and written once if no null forced an earlier
write, and ``lp_`` carries ``4 + L + V`` words for it.

Write counts
   A present value's word is written when it completes or when its oldest
   entry has waited two cycles. In one column at one entry per cycle that
   is one write per entry for 64-bit values, 1/2 for 32 and 16 bits, 3/8
   for 8 bits and about 1/3 for 1 bit. When a column's entries are spread
   out (the lane's entries go to several columns in turn), every present
   entry costs at most one value write. A null writes no value word. Its
   level word is written through within two cycles, so nulls of one column
   in consecutive cycles share writes (about 1/3 per entry), and nulls that
   visit three or more columns in turn cost one level write each.

Value SRAMs
   A column's page is striped word by word over the two value SRAMs, so
   over a page every shape splits its value accesses evenly over them. The table gives
   the busier macro's accesses per cycle at one entry per cycle.

   .. list-table::
      :header-rows: 1

      * - Shape
        - Writes per entry
        - Reads per entry
        - Each value SRAM
      * - 64-bit, one column or spread
        - 1
        - 1
        - 1.00
      * - 32-bit, spread
        - 1
        - 1/2
        - 0.75
      * - 32-bit, one column
        - 1/2
        - 1/2
        - 0.50
      * - 8-bit or 16-bit, spread
        - 1
        - 1/8 or 1/4
        - 0.56 or 0.63
      * - 1-bit, spread
        - 1
        - 1/64
        - 0.51
      * - Nulls only
        - 0
        - 0
        - 0

   A 64-bit stream fills both macros exactly. The writer takes one macro in
   every cycle and the reader must take the other one in every cycle, so
   the reader reads whichever macro the write ports leave free and puts the
   word into a read-ahead buffer of 16 words per SRAM, which holds the value
   words read while the header and level words of the next page go out and
   while one SRAM takes nearly every write for a while. Its value reads run on into the next closed page.

Level SRAM
   Present entries write a level word when it completes or at page close,
   and each is read once, ``2 / e`` accesses per entry: 0.06 for 2-bit
   levels, 0.25 for 8 bits and 0.33 for 10 bits. Nulls that visit three or
   more columns in turn cost ``1 + 1 / e`` accesses per entry (1.03 for
   2-bit levels, 1.125 for 8 bits, 1.17 for 10 bits), which is more than the
   macro's one access per cycle. Such a stream is held by the lane at
   ``e / (e + 1)`` entries per cycle (0.97, 0.89 and 0.86). The two-cycle
   write-through of a null's level word is what the commit rule asks for,
   so this shape is a listed miss of the one-entry-per-cycle rate (see
   Verification).

Page port
   ``lp_`` moves two page words per cycle. The largest load is a 64-bit
   column, ``(4 + L + 42) / 42`` words per entry: 1.14 with 2-bit levels,
   1.24 with 8 bits and 1.26 with 10 bits, at most 0.63 of the port. Any
   narrower value carries fewer words per entry (0.73 at 32 bits with 10-bit
   levels). The page output moves four words per beat for the four lanes
   together, and the lanes' entries add up to one per cycle, so it carries
   at most 0.32 beats per cycle.

The runs ``workload``, ``wide_list`` (a 64-bit list in one column), a run
of six 64-bit leaves per record over the six columns of one lane, and a run
of absent optional leaves over three or more columns of one lane measure
these shapes (Verification).

Mapping rule
   The two shapes under one entry per cycle, nulls over three or more
   columns and two 1-bit columns beside a 64-bit column, both need one lane
   to take entries of three or more of its columns in nearly every cycle.
   The host decides which lane takes which leaf, so it can keep every
   record away from them. A group instance gives every leaf below it at
   least one entry, so over whole instances of a repeated group ``G`` a
   lane takes at most the share of ``G``'s leaves that it holds. Further
   instances of a repeated group inside ``G`` add entries in the share of
   that group's leaves, and further entries of a repeated leaf or of a
   one-leaf group stay in one column. If no lane holds more than half of
   the leaves below the
   root or below any repeated group with two or more leaves, a lane takes
   entries of several columns in at most half the cycles. The level SRAM
   then needs at most ``0.5 (1 + 1 / e)`` accesses per cycle, 0.58 with
   ``e = 6`` in the first stepping and 0.6 with ``e = 5`` in the second.
   Each value SRAM needs about 0.5 per cycle: every present entry writes
   at most once, and only 64-bit entries add a read, split evenly over
   the two macros. Leaf ``k`` in node order placed in lane ``k mod 4``,
   column ``k div 4``, meets the condition for every group, because the
   leaves below a group are consecutive in node order and a run of ``n >=
   2`` consecutive leaves puts at most ``ceil(n / 4) <= n / 2`` into one
   lane. The interface specification gives this as the mapping rule. The
   testbench runs every listed shape again under it (Verification).

The shape of nulls over four columns runs at 0.865, 2.5 cycles per
80-entry page under the bound. The lane takes entries at full rate until a
page is four entries from closing with the other bank unread, then holds
while the reader reads the four waiting pages. In the steady window
(run record Rate accounting of the listed shapes) the level SRAM makes
exactly one write per entry and one read per eight entries, and its only
other cycles are idle ones, 10 per hold:

.. list-table::
   :header-rows: 1

   * - Idle level SRAM cycles per hold
     - Cycles
     - Cause
   * - Page turns
     - 6
     - The sender reads a page's level words only while that page is
       loaded, so each of the three turns inside a hold leaves two cycles
       between the last read of one page and the first of the next
   * - Restart
     - 2
     - The column lets the lane go with five level words left to read, and
       the next write comes seven cycles later
   * - Empty emit stage
     - 2
     - The stage raises the walker's ready only with one entry left, so it
       drains for two cycles before the walker's next entry arrives

Without the page turns the shape would run at 0.879, and without all three
at 0.889. The page turns and the restart are lane costs that a later
stepping could remove. A level read pointer that runs on into the next
closed page, as the value readers already do, would gain 0.014 entries per
cycle. A release of the hold that counts the level words which the next five
entries can reach, rather than five, would hide the restart and the empty
stage and gain 0.009 more, but it needs a new argument for the five-entry
look-ahead. The empty stage alone could also be removed in the top.

Two 1-bit columns of one parity beside a 64-bit column, each taking an
entry in turn, run at 0.996. Every 1-bit entry comes after its word's
two-cycle wait and rewrites the word, and both partial words lie in one
value SRAM, which is written in 0.83 of its cycles while they are there.
The readers keep up except at the 1-bit columns' page turn, every 8,064
entries, which falls together with a 64-bit page close. The busy SRAM then
owes about 50 reads in the 117 cycles before the 64-bit column's next page
is four entries from closing, and has about 20 cycles free for them, so
that column holds the lane for 35 cycles, 37 with the restart and the empty
emit stage (run record Rate accounting of the listed shapes, The
narrow-column shape). Over a period each value SRAM is busy for 0.67 of its
cycles, so this is a loss of the fixed word-to-SRAM map and not a port
bound. A deeper read-ahead would not help, because the owed words are in
pages that close at the turn. An SRAM offset per column among the column
settings, which the host would set so that two narrow columns of a lane
start in different SRAMs, would give 1.000 in a later stepping. The
mapping rule above keeps every record away from both shapes in this one.
Narrow columns of 8 or 16 bits in the same place, and 1-bit columns of
different parity, take one entry per cycle: the SRAM that holds both
partial words changes every 24 or 12 cycles, or the partial words lie in
different SRAMs, so neither SRAM runs short of reads at a page turn (run
record Rate accounting of the listed shapes, Other widths and parities).

The argument covers every mapping and record, and the rate regression runs
it on seeded random schemas. ``make rate-regression`` writes eight random
schemas with four record sets each and places every set by the rule and by
three mappings that break it. At 4fe17a5 all 256 cases took 1.000 entries
per cycle in both steppings, and only the two listed streams, which the
regression also runs, fell under 0.999 (run record Rate regression on
random schemas).

Drain bound of the second stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second stepping changes only what a level word holds, so the value SRAMs
and their figures above stay as they are. A page adds one run-length header
word on ``lp_``, which comes from flops and costs no SRAM access. A null
still writes the level word that counts it through within two cycles,
whether it starts a run or only extends one, and a word that a new slot
leaves behind is written again only if it changed since its last write.
A null that starts a slot in the next word while the word before holds a
present entry not yet written therefore costs two writes, once per level
word of its column. That adds at most ``1 / e`` of an access per entry,
which the bounds below leave room for. It also puts a word into the level
write queue in the same cycle as the null's own write-through becomes due,
and six such nulls in a row, one in each column of a lane, queue six words
while their write-throughs take the port for six cycles. The mapping rule
does not prevent such a burst. The queue therefore holds ``COLUMNS + 1``
words, seven: every level word that is queued or dirty in a column needs
one write, an entry adds at most one such word, and the port writes one in
every cycle with a queued word, so the count never exceeds the six dirty
words of an empty queue plus one. A formal proof on the whole lane holds
this (revision-B notes).

Let ``e`` be the entries that a closed level word holds. In the first
stepping that is ``floor(64 / l)``. In the second it depends on the runs: a
word of entry slots holds ``floor(64 / (l + 1))``, a long run holds far more,
and runs of two hold the fewest, because a run slot of two entries is
``l + 13`` bits wide where two entry slots take ``2l + 2``. The fewest entries
that a closed word can hold, over every sequence of slots, are:

.. list-table::
   :header-rows: 1

   * - ``l``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Fewest entries in a closed word
     - 12
     - 9
     - 8
     - 8
     - 7
     - 7
     - 6
     - 6
     - 6
     - 5
   * - Entry slots alone
     - 32
     - 21
     - 16
     - 12
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
   * - First stepping
     - 64
     - 32
     - 21
     - 16
     - 12
     - 10
     - 9
     - 8
     - 7
     - 6

Present entries cost ``2 / e`` level SRAM accesses, at most 0.4 in either
stepping, so they never limit the rate. Nulls that visit three or more
columns of one lane in turn cost one write each plus ``1 / e`` reads, and are
taken at ``e / (e + 1)``. The worst of these streams is nulls in runs of two
with 10 bits of levels, at 5 / 6 = 0.833 as in the first stepping. With
fewer level bits, runs of two are slower than in the first stepping (0.889
against 0.955 with 3 bits), which is the price of a 12-bit count on a run of
two.

The table gives each shape of the rate runs at one entry per cycle, for the
busiest lane of its case. ``e`` is the model's figure over that lane's
columns with level bits (``model/lanes.py`` and ``model/lanes_v2.py``), and
the level SRAM accesses follow from the write counts above.

.. list-table::
   :header-rows: 1

   * - Shape (case)
     - ``l``
     - ``e``, first / second stepping
     - Level SRAM accesses per entry, second stepping
     - ``lp_`` words per entry, first / second
     - Bound, first / second
   * - Mixed workload (``workload``)
     - 8
     - 8.0 / 7.9
     - 0.25
     - 0.63 / 0.65
     - 1 / 1
   * - 64-bit list in one column (``wide_list``)
     - 2
     - 21 / 42
     - 0.05
     - 1.14 / 1.14
     - 1 / 1
   * - Six 64-bit leaves over six columns, three with levels (``wide_columns``)
     - 10
     - 6 / 42
     - 0.05
     - 1.18 / 1.12
     - 1 / 1
   * - Absent optional leaves over four columns (``null_columns``)
     - 8
     - 8 / 28
     - 1 + 1 / 28 = 1.036
     - 0.18 / 0.05
     - 0.889 / 0.965
   * - Absent leaves alternating between two columns (``null_pairs``)
     - 8
     - 8 / 29
     - 0.53
     - 0.18 / 0.05
     - 1 / 1
   * - Nulls that start a run with every entry over three columns (``null_runs``)
     - 3
     - 21 / 16
     - 1 + 1 / 16 = 1.063
     - 0.07 / 0.09
     - 0.955 / 0.941
   * - Nulls in runs of two over three columns (``null_doubles``)
     - 3
     - 21 / 8
     - 1 + 1 / 8 = 1.125
     - 0.07 / 0.14
     - 0.955 / 0.889
   * - 64-bit lists of two with 10 bits of levels (``run_lists``)
     - 10
     - 6 / 4.7
     - 0.43
     - 1.26 / 1.33
     - 1 / 1
   * - The same with 6 bits (``run_lists_6``)
     - 6
     - 8.4 / 8.4
     - 0.24
     - 1.21 / 1.24
     - 1 / 1
   * - The same with 4 bits (``run_lists_4``)
     - 4
     - 14 / 10.5
     - 0.19
     - 1.17 / 1.21
     - 1 / 1

Three shapes fall below one entry per cycle, all of them nulls that visit
three or more columns of one lane in turn. Where the nulls extend long runs
(``null_columns``), the second stepping reads far fewer level words and is
bounded at 0.965, above the first stepping's 0.889. Where every null starts
a run (``null_runs``), its entry slot is one bit wider than a first-stepping
level entry, so 16 rather than 21 fit in a word, and the bound drops from
0.955 to 0.941, the cost of the kind bit. Where the nulls come in runs of two
(``null_doubles``), each run slot holds two entries in 16 bits, and the bound
drops to 0.889. The value side is the same in both steppings, so two 1-bit
columns beside a 64-bit column (``narrow_columns``) run at 0.996 in both.
Every other shape keeps one entry per cycle in both steppings, and so do
all four listed shapes under the mapping rule. A list whose entries each start a run (``run_lists``) holds 4.7
entries per level word rather than 5, because its pages close on their 42
value words in both steppings and the last level word of each is part full.
``lp_`` carries at most 1.33 words per entry, two thirds of its two words
per cycle.

The three null shapes lose the same idle level SRAM cycles as in the first
stepping: two at each page turn inside a hold, two at the restart and two
while the emit stage is empty. The writes are one per entry and the reads
are those of the pages, so these idle cycles are the whole distance to each
shape's own port bound.

.. list-table::
   :header-rows: 1

   * - Shape
     - Measured
     - Bound
     - Entries per level word read
     - Idle cycles per hold
     - Without page turns
     - Without idle cycles
   * - ``null_doubles``
     - 0.880
     - 0.889
     - 9.34
     - 8
     - 0.892
     - 0.903
   * - ``null_runs``
     - 0.928
     - 0.941
     - 16.3
     - 8
     - 0.935
     - 0.942
   * - ``null_columns``
     - 0.957
     - 0.965
     - 28.1
     - 10
     - 0.962
     - 0.966

A hold reads three pages in ``null_runs`` and ``null_doubles`` and four in
``null_columns``. The words of ``null_doubles`` hold more than the fewest
entries of the bound, because pairs that meet a word's end and each
record's first null take entry slots, so its own bound is 0.903. The same
two lane changes would gain 0.011 and 0.011 in ``null_doubles``, 0.007 and
0.007 in ``null_runs``, and 0.005 and 0.003 in ``null_columns``.

Top level
---------

The top holds the register front end on ``reg_clk``, the core-side register
block, the emit stage, the page arbiter, the counters and the reset
synchronizers. ``rec_tvalid`` reaches the walker only while the top lets
records in (``enable`` at a record boundary, core out of reset), and the
top's ``rec_tready`` pin is the walker's ready under the same condition.

Register front end and crossing
   The request is captured on ``reg_clk`` and held. A request level crosses
   into the core domain through two synchronizer flops, and a done level
   crosses back through two more. The words beside the request stay stable
   for the whole crossing, so only the two levels are synchronized.

Register block
   The core-side registers (control, status, error, counters,
   ``COMMIT_LATENCY``). Schema, column and partition status registers are
   reached through the configuration master, which sends one ``cfg_``
   request at a time to the addressed partition.

Emit stage
   A four-entry buffer next to the walker's emit pins. The head entry goes
   to its lane when that lane's registered ready is high, and a commit-only
   transfer goes to no lane. The ready to the walker is high only while
   three entries are free. ``em_commit`` reaches all four lanes when its
   transfer leaves the stage.

Page arbiter
   One assembler of three beats (twelve words) per lane, round-robin over
   lanes that hold a complete beat, and the output register. The lane sends
   word pairs, two to a beat. A beat is complete at its second pair or at a
   page's last pair, and a page always starts a new beat. Up to three pairs
   arrive after ``lp_ready`` falls and can spread over three beats, so the
   assembler keeps ``lp_ready`` high only while its open beats could take
   any such three pairs. A lane then moves up to two words per cycle, more
   than the 1.26 words per entry of its heaviest shape (Drain bound).

Counters
   Records accepted (last beats taken), records committed (at edge 11),
   pages sent, and the largest commit latency. Latency is timed for up to
   four records at once, and records taken while every timer is busy are
   counted but not timed.

Partition ports
---------------

Every partition port except scan, ``test_mode`` and the record input is
driven from a flop and captured into a flop on the other side. The record
input passes from the top's pins through port buffers and gating into the
walker's input register.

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
   * - ``rec_tvalid``, ``rec_tdata``, ``rec_tlast``
     - 1, 256, 1
     - in
     - Record input, gated by the top (see Top level)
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
   * - ``em_null``, ``em_value``, ``em_rep``, ``em_def``
     - 1, 64, 5, 5
     - out
     - Entry (``em_value`` is zero for a null)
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
     - Registered ready (see Input hold)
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
   * - ``lp_valid``, ``lp_data``, ``lp_col``
     - 1, 128, 4
     - out
     - Page word pair and its column. Word 2i is in bits 63:0 and word
       2i + 1 in bits 127:64, counted from the page's first word
   * - ``lp_first``, ``lp_last``
     - 1
     - out
     - First (header words 0 and 1) and last beat of a page
   * - ``lp_single``
     - 1
     - out
     - The last beat holds one word, and bits 127:64 are zero
   * - ``lp_ready``
     - 1
     - in
     - Registered ready of the top's page assembler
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
``cfg_rdata[31:0]`` (out). The top holds the inputs until ``cfg_ack``, which
comes at least one cycle after the request with ``cfg_rdata`` valid in the
same cycle. Only one request is outstanding. Addresses that hold no register
read 0.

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
for three more (the lane looks further ahead, see Lane). No transfer is ever
dropped or repeated.

Resets
------

Each reset is synchronized in the top on assertion and release by two flops
of its own clock, and the core reset also into ``reg_clk``. The partitions
register the synchronized core reset once more at their boundary. No flop
outside the synchronizers has an asynchronous reset, because the kit's scan
flops have none. The gates that hold ``rec_tready`` and ``pg_tvalid`` low in
reset are ``clk`` flops and release one cycle after the synchronizer, when
the partitions' boundary registers have left reset. ``reg_ack`` comes from a
``reg_clk`` flop held low by the ``reg_clk`` copy of the core reset.
A partition's logic leaves reset one cycle after the top's, so a
``cfg_req`` in that first cycle would be lost. The top sends none there,
because its first configuration request follows a register-port request
that has to cross into the core domain first.

The core domain alone needs 4 ``clk`` cycles to reset (two synchronizer
flops, the boundary register and one cycle to clear the pipeline). The
minimum reset length of 60 ns, which also covers the register port's
handshake, is derived in the Hopeite-NCS interface specification, Clocks and
resets. In ``test_mode`` the reset synchronizers pass their input straight
through, so scan controls the resets from the pins.

Wrappers
--------

Memories, clock gates and synchronizers stand behind wrappers.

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

Utilization
-----------

Utilization is the area of the placed cells, taps and macros over the core
area, which is the outline less a 1.08 um margin on each side. The flow and
the sign-off command both count it this way. The targets are 54% for the
walker and 51% for the lane. The lane's notch stays in its core.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Core area (um2)
     - Cells (um2)
     - Taps (um2)
     - Macros (um2)
     - Utilization
   * - Walker
     - 46.60 x 236.52
     - 11,022
     - 3,131.6
     - 67.5
     - 2,809.0
     - 54.5%
   * - Lane
     - 133.87 x 107.46
     - 14,386
     - 5,568.1
     - 59.4
     - 1,765.6
     - 51.4%

The figures are from the detailed placement of ``make route`` on commit
50d62ba, with the macros at their LEF outlines.

The second stepping adds about 8% to lane logic inside the same outline, so
only the cell area grows: 5,568.1 x 1.08 = 6,013.5 um2. With the same taps
and macros that gives (6,013.5 + 59.4 + 1,765.6) / 14,386 = 54.5%, just
below 55%.

Floorplan
---------

Partitions route on M1 to M6, the top's signals go up to M7, and M8 and M9
carry power. M7 is vertical, so the top can cross a partition only from
north to south, and every horizontal top-level route runs in a channel.

The floorplan script derives the outlines from the synthesized areas. The
walker spans the height of both lanes, the middle channel and a 9.72 um
south strip, which is 9.72 + 2 x 109.62 + 9.72 = 238.68 um, and its width
gives a core of 11,018 um2 at 54%. The lane height was chosen on the base
netlist of the page redesign so that the die comes out at 1.6:1, and the
lane outline (136.03 x 109.62 um, a core of 14,384 um2 at 51%) is frozen in
the flow's settings, so the second stepping keeps it and its pins. The die
is 2 x (199.87 - 7.50) = 384.74 um wide, twice lane 0's east edge less half
the keep-out, which puts the keep-out at the middle of the north edge over
lane 0's notch. Partition corners sit on the 48 nm M4 pitch, and channels
round down to it, never over their width.

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um)
     - Origin (um)
     - Orientation
   * - Die
     - 384.74 x 241.11 (1.60:1)
     -
     -
   * - ``u_walker``
     - 48.76 x 238.68
     - 5.40, 1.10
     - R0
   * - ``u_lane0``, ``u_lane1``
     - 136.03 x 109.62
     - 63.84 and 209.57, 130.18
     - R0
   * - ``u_lane2``, ``u_lane3``
     - 136.03 x 109.62
     - 63.84 and 209.57, 10.84
     - MX

The walker stands 4.32 um from the west margin, behind a strip of record
port buffers and gating, and the lanes 9.68 um east of it, where the emit
stage sits at the middle channel's height. The centre channel between the
west and east lanes is 9.70 um wide and the middle channel between the north
and south lanes 9.72 um. The south strip under the south lanes (9.76 um)
holds the register block and its synchronizers under the centre channel,
and the 38.06 um east strip holds the page arbiter and output registers.
Every channel between partitions is under the 10 um limit.

Walker
   The two record buffer SRAMs stand side by side in the south of the
   column, the western one MY at (1.08, 1.10) and the eastern one R0 at
   (30.96, 1.10), so their pin edges face each other across logic. The 259
   record input pins (M4, 0.48 um pitch) are on the west edge, 99.9 to
   223.8 um from the south corner, and the 174 emit, configuration, clock,
   reset and scan pins (M4, 0.096 um pitch) on the east edge, 115.9 to
   132.5 um up, centred on the middle channel.

Lanes
   The north lanes are R0 and the south lanes MX, so each lane's south edge
   faces the middle channel. Its west edge carries the 172 emit,
   configuration, clock, reset, scan and test pins (M4, 0.192 um pitch)
   2.1 to 34.9 um from the south corner, facing the walker's emit stage, and
   its east edge the 138 ``lp_`` pins (M4, 0.192 um pitch) 2.1 to 28.4 um
   from that corner. Both groups sit at the end nearest the middle channel,
   clear of the notch. The emit pins moved from the south edge to the west
   edge with the 128-bit page port, because the east lanes' emit routes and
   the west lanes' page routes met in the middle channel and overflowed it
   at global route. Inside a lane (R0) the two value SRAMs stand along the
   north edge, the western one MY at (1.08, 66.53) and the other R0 at
   (37.80, 66.53), with a 20 um gap between their pin edges for the pack
   registers, the write mux and about five hold buffers per input pin. The
   level SRAM sits under the western one at (1.08, 42.82), also MY.

Keep-out
   The 15 x 25 um keep-out at the middle of the north edge, from x 184.87
   to 199.87 um, has no cells and no routing below M7. Each lane carries a
   15 x 25 um notch at its north-east corner (in R0) with placement and M1
   to M6 routing blockages. Only lane 0's notch holds the keep-out, and the
   other lanes keep theirs so that the four copies are one hardened block.

Top pins
   The 259 record input pins (M4, 0.48 um pitch) lie straight west of the
   walker's record pins, 101.1 to 224.9 um up. The 297 page output pins
   (M4, 0.288 um pitch) are at mid-height on the east edge, 77.9 to
   163.2 um up. The 101 register port, clock, reset, scan
   and test pins (M5, 0.192 um pitch) are on the south edge, centred under
   the centre channel.

The middle channel's busiest segment, just east of the centre channel,
carries about 230 nets of the emit trunk, configuration and the pages of
lanes 0 and 2. A 9.72 um channel has 9.72 / 0.048 = 202 tracks on M4 and
9.72 / 0.064 = 151 on M6, so that segment needs 65% of its 353 horizontal
tracks (an estimate until routing). The longest emit or page
route is about 150 um (lane 0's pages from its east edge to the east strip).

Power
-----

Each partition has M1 and M2 rails on every row, M5 and M6 straps at a 10.8 um
pitch, M5 straps at 2.7 um across the M4 supply pins of its SRAMs, and its
supply pins on M6. The rails are joined through M2, as in the kit's own grid,
because vias stacked straight from M1 break the V1 corner spacing rule. The
top has M1 and M2 rails in its channels and strips, M7
straps at 10.8 um that join the partitions' M6 pins, and M8 and M9 straps at
10.8 um over the whole die, with its supply pins on M9. The nets are
``VDD`` and ``VSS``.

Most of the top's drop is the spreading of each bump's current through the
M8 and M9 mesh. With 1.6 um straps at 21.6 um per net, a bump 40 um from its
neighbours of the same net sees about 3 ohms of spreading resistance, and
the top's analysis read 2.14%. The deck caps M8 and M9 at 2 um wide, so the
straps were made twice as dense instead, and the drop fell to 1.52%.

Static IR drop is limited to 3% per rail, at the typical corner (0.7 V),
which is 21 mV. The levels' drops add, so we split it as 2% (14 mV) for the
top's grid and 1% (7 mV) inside each partition. The SRAM power for the
analysis is that of the statement of work, 4 mW per 256x128, 2.5 mW per
256x64 and 1.5 mW per 128x64 macro, 34 mW for all 14. The sign-off counts
the 128x64 macros at the kit's 2.42 mW instead, because it can only add to
the Liberty's figure, which makes 37.7 mW.

The logic's power comes from the sustained workload's activity. The
accelerator's supply bumps sit on a 40 um checkerboard over the die, 9
columns by 6 rows centred on it, VDD where the row and column numbers add to
an even number and VSS elsewhere, so each rail has a bump every 56.6 um on
the diagonal. A bump's 16 um pad lies on the nearest M9 strap of its own
net, and the IR-drop analysis feeds that strap at three points under the pad
(its centre and both pad edges). ``scripts/bumps.py`` writes these points
from the top's DEF for the sign-off configuration. It must run again
whenever the die changes, since a pattern centred on an older die leaves
part of the new one without bumps.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, both with
extracted parasitics. OCV is a 5% derate, early and late, on cells and
nets. The SRAMs have a typical view only, so they take 10%, late on delay
and checks but early on delay only, because an early derate on their checks
would shrink the hold time. Any figure on an SRAM path is an estimate. Clock
uncertainty is 35 ps for setup and 8 ps for hold on both clocks.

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
The trial placement uses SLVT on 2.7% of the walker's cells, 4.6% of the
lane's and 0.1% of the top's.

Clock trees
-----------

Every level builds its ``clk`` tree at the slow corner from a BUFx12 root
with BUFx4 to BUFx12 buffers, bounded at 30 ps of skew, and the top builds
a small ``reg_clk`` tree for the register front end. The timer estimates
clock wires at M5's resistance, and the router keeps them on M5 and M6 in a
partition and on M5 to M7 at the top. The SRAMs' clock pins come off the
clock net before the tree is built and go onto the nearest leaf of the
register tree afterwards, so an SRAM is clocked with its neighbouring flops
and not by a macro tree of its own. That leaf's driver is the largest tree
buffer, since an SRAM clock pin (25 fF) loads it like fifty flops.

At the top, a partition's clock pin is a sink whose insertion comes from its
timing view (about 236 ps inside a lane at the slow corner), so the tree
reaches that pin early by that much and the partition's flops line up with
the top's. The skew target is 5% of the ``clk`` period (59 ps) at every
level and across the hierarchy, which is the window the sign-off command
allows at port registers. ``scripts/clock_tree.tcl`` measures insertion,
skew and the worst slew at every tree pin for each level, corner and mode,
and ``make signoff`` fails above the target.

Clock gating and scan
---------------------

Clock gates, each an ``ncs_clock_gate`` with its test enable on ``scan_en``,
cover the schema table (written only while idle), each lane column's page
state, and the page arbiter's beat registers.

Scan is full. Each partition has four chains. The top has four of its own,
with its ``clk`` and ``reg_clk`` flops on separate chains, so that no chain
changes clock. The top joins the partitions' and its own chains into eight
chains at ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 are on
``clk`` and chain 7 is on ``reg_clk``.

Stitching runs after the first global placement. A partition's flops are cut
into four strips of equal count from west to east, and each chain climbs the
west half of its strip and comes down the east half, so that it starts and
ends near the scan pins on the south edge. The top's RTL joins the 20
partition chains in a fixed order, so that every partition pin is the same
in the RTL and the layout:

.. list-table::
   :header-rows: 1

   * - Chain
     - Partition chains, in order
   * - 0 to 3
     - Chains 0, 1 and 2 of lane 0 to 3
   * - 4
     - Chain 3 of lane 0, chain 3 of lane 1, chain 0 of the walker
   * - 5
     - Chain 3 of lane 2, chain 3 of lane 3, chain 1 of the walker
   * - 6
     - Chains 2 and 3 of the walker
   * - 7
     - None

The layout then adds the top's own ``clk`` flops at the ends of chains 0 to
6, as many on each as bring it to the mean length, taken in strips from west
to east, and puts the 85 ``reg_clk`` flops on chain 7. The stitched design
holds 30,142 scan flops, and the ``clk`` chains are 4,293 or 4,294 flops long,
which shift in 43 us at 100 MHz. No chain ends on a synchronizer's first
stage. Stitching writes ``scan_chains.json`` for each level, which the scan
shift check reads.

Verification
------------

A Python reference model writes the expected pages of every test case. The
top-level testbench, written from the specification, compares the ``pg_``
output with the model lane by lane and checks every handshake. Each case
ends by clearing ``enable``, setting ``flush`` and waiting for ``idle``, and
the records accepted and committed must then both equal the records sent.
The twelve runs are named by their ``+test=`` argument and use fixed seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Traffic and checks
   * - ``flat``
     - ``flat``, ``long_pages``
     - Two slots a beat, input and output never held, 1000 records in one page
   * - ``deep_empty``
     - ``deep_optional``, ``deep_repeated``, ``empty_instances``, ``end_step``
     - Nesting to 15 groups, levels up to 16, then empty instances and lists,
       records with no token, end steps
   * - ``nested``
     - ``nested_repeats``, ``open_groups``
     - Repeated groups inside repeated groups, repeated leaves, end steps closing open groups
   * - ``random_1``
     - ``random_1``
     - Random schema and records, input gaps and ``pg_tready`` low half the time
   * - ``random_2``
     - ``random_2``
     - Reads and refused writes in traffic, ``enable`` cleared within a record, flush while pages drain
   * - ``workload``
     - ``workload``
     - Sustained workload, figure ``leaves_per_cycle``
   * - ``wide_list``
     - ``wide_list``
     - A list of 64-bit values in one column, figure ``leaves_per_cycle``
   * - ``wide_columns``
     - ``wide_columns``, ``narrow_columns``, ``narrow_columns_spread``
     - Six 64-bit leaves a record over the six columns of lane 1, then two
       1-bit columns of one parity beside a 64-bit column of lane 0, then
       the same records under the mapping rule, figure ``leaves_per_cycle``
   * - ``null_columns``
     - ``null_columns``, ``null_columns_spread``, ``lane_bursts``
     - Empty instances only, so nulls with 8-bit levels visit four columns of
       lane 3 in turn, then the same records under the mapping rule, then
       bursts of twelve entries into one lane under the rule, figure
       ``leaves_per_cycle``
   * - ``null_pairs``
     - ``null_pairs``
     - Empty instances only, so each record's nulls alternate between two
       columns of one lane, every pair of columns in turn, figure
       ``leaves_per_cycle``
   * - ``latency``
     - ``single_beat``, ``deep_closes``, ``full_schema``, ``held_latency``
     - Records one at a time, figure ``entry_latency``, a full 64-node schema;
       records in pairs and groups of four under the same latency bounds, a
       ``COMMIT_LATENCY`` clear swept across a commit, a dense stream of
       one-token records (one every 7 cycles) under a pending flush, and
       records whose latency lies under an earlier one's, read without a
       clear between them
   * - ``resets``
     - ``nested_repeats``, ``random_1``
     - From a random start state, each reset and both in every cycle of a
       register transfer. Then the core reset alone in mid-traffic, a beat and
       an access in the first cycle after it, both resets with ``test_mode``
       high and a core reset at every ``reg_clk`` cycle of a register transfer
       in test mode. Last the register reset alone in mid-traffic, with a
       request held through it and one in the first cycle after it

A thirteenth test, ``rate_case``, runs one rate case of any folder in its
own window against the floor given with it (``+case``, ``+floor``,
``+cases``). The sign-off runs do not use it. The rate regression runs
every case of its random schemas with it, in both revisions, and the rate
accounting its narrow-column variants.

The design starts in an unknown state, so its assertions are held off until
both resets have been low for 4 ``clk`` and 2 ``reg_clk`` edges, which
reaches every register they guard. The protocol and known-value checks start
once the resets are released. Among the assertions, every lane checks that
no write misses its deadline (so each entry is written within five edges of
its input register), that an entry refilling a busy bank writes only words
the reader has passed, and that no page closes over a bank still being read.
Every page assembler checks that it never overflows.

Seven runs print the figures that the top's sign-off holds to the
specification. A rate run measures one or more record shapes, each in its
own window, prints ``RATE shape figure`` for each and ends with one
``FIGURE leaves_per_cycle`` line that holds the lowest of them, so the
limit on ``leaves_per_cycle`` holds for every shape. A shape also fails its
run outright when its rate, with its uncertainty added, stays under 0.999,
because the specification keeps one entry per cycle for every shape but
the two that it lists. Those fail only under a floor: ``null_columns``
under 6 / 7, the drain bound with 10 bits of levels, ``null_levels``
under 0.824, just under its own rate, which is the lowest of the kind,
and ``narrow_columns`` under 0.99.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Limit
     - Measured
   * - ``leaves_per_cycle``
     - ``workload``, ``wide_list``, ``wide_columns``, ``null_columns``,
       ``null_pairs``
     - Entries per cycle from the commit of record 24 to the commit of
       record N - 25 (records counted from 0), with the input never starved
       and the output always ready, the lowest shape of the run
     - at least 1.000
     - 1.000, 1.000, 0.996, 0.825 (``null_levels``, the lowest shape of
       the run; ``null_columns`` 0.865), 1.000
   * - ``entry_latency``
     - ``latency``
     - Largest ``COMMIT_LATENCY`` over records that wait behind no other
     - at most 12
     - 12

The testbench reads ``RECORDS_COMMITTED`` over the register port back to
back from the first record to the last, while the record buffer holds a
backlog, and bounds each end of the window from every read (Rate windows
of the second stepping, below). The first five rate cases keep the 110,000
to 120,000 entries that an earlier window needed, whose ends lay halfway
between the two reads around each commit and were known to only +/- 53
cycles. The four shapes added with the mapping rule hold about 33,000
entries. The windows of ``signoff run signoff/ncs_top.toml --only
design,bench -j 4`` at commit d5318b7:

.. list-table::
   :header-rows: 1

   * - Shape
     - Run
     - Entries in the window
     - Window, cycles
     - Entries per cycle
   * - ``workload``
     - ``workload``
     - 111,744
     - 111,745.0 +/- 7.0
     - 0.99999 +/- 0.00006
   * - ``wide_list``
     - ``wide_list``
     - 107,904
     - 107,904.5 +/- 6.5
     - 1.00000 +/- 0.00006
   * - ``wide_columns``
     - ``wide_columns``
     - 115,710
     - 115,712.5 +/- 8.5
     - 0.99998 +/- 0.00007
   * - ``narrow_columns``
     - ``wide_columns``
     - 32,925
     - 33,073.5 +/- 8.5
     - 0.99551 +/- 0.00026
   * - ``narrow_columns_spread``
     - ``wide_columns``
     - 32,925
     - 32,927.5 +/- 8.5
     - 0.99992 +/- 0.00026
   * - ``null_columns``
     - ``null_columns``
     - 113,192
     - 130,904.5 +/- 32.5
     - 0.86469 +/- 0.00021
   * - ``null_columns_spread``
     - ``null_columns``
     - 30,312
     - 30,313.0 +/- 7.0
     - 0.99997 +/- 0.00023
   * - ``lane_bursts``
     - ``null_columns``
     - 30,720
     - 30,721.5 +/- 7.5
     - 0.99995 +/- 0.00024
   * - ``null_pairs``
     - ``null_pairs``
     - 113,106
     - 113,108.0 +/- 8.0
     - 0.99998 +/- 0.00007

``null_columns`` and ``narrow_columns`` are the listed misses of the rate
(see Drain bound). The level words of ``null_columns`` hold eight entries,
and the bound of ``e / (e + 1)`` gives 0.889 for it. The rest is idle
level SRAM cycles at each hold of the lane, and the narrow shape loses 37
cycles at each page turn of its 1-bit columns (run record Rate accounting
of the listed shapes). ``null_pairs`` sits at the edge of the first
exception. Nulls that alternate between two columns of a lane share their
level words and keep one entry per cycle.

The same records under the mapping rule keep one entry per cycle:
``null_columns_spread`` puts the four leaves of ``null_columns`` in lanes
0 to 3, and ``narrow_columns_spread`` the three leaves of
``narrow_columns`` in lanes 0 to 2, column 0 each. ``lane_bursts`` uses all
24 columns under the rule and gives one lane the most that the rule
allows in a row: the six nulls of its leaves at the end of one item and
its six values at the start of the next, twelve entries of six columns in
consecutive cycles.

The latency figure comes from records sent alone: after each the run reads
``RECORDS_COMMITTED`` and ``COMMIT_LATENCY`` 40 cycles later and clears the
latter. The
``single_beat`` case (150 one-beat records with two leaves) gives 12, since
each commit comes on the second slot. The ``deep_closes`` case (40 records
of one token, a leaf at depth 16 that opens and closes all 15 groups above
it) gives 11.

The ``held_latency`` case checks that ``COMMIT_LATENCY`` keeps its largest
reading. Each of its four groups starts with a leader, one beat of two empty
instances whose 40 nulls the walker emits after the beat, so its latency is
at least 40. Two followers of at most 20 entries come next, each within 31
cycles, the bound that ``full_schema`` is held to, and the register must read
the leader's latency after each of them. A clear follows, and the third
follower's own latency is read. In the ``latency`` run on the RTL the
register held 50 in every group and read 30 after the clear (``runs/mutants.rst``,
The largest commit latency).

The latency figure first came from the twelve runs on the RTL of commit
99c37a2 in the bench stage of the sign-off command, all of which passed, and
the rate table from the run named above. The lane before
its page redesign (commit 377525e) gave 0.857 for ``wide_list``, 0.506 for
``wide_columns`` and 0.833 for ``null_columns``. Together the runs reach
99.9% of the top's lines and 99.8% of its branches (the command's coverage
check). The gatesim check, which repeats them on every level's final
netlist, passed in the whole sign-off runs of the final layouts (walker and
lane on commit 50d62ba's layouts, the top on 8eeb5a1's). Our own scripts cover a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy,
the clock trees, and the floorplan and scan targets. ``make signoff`` runs
them after the command.


Rate windows of the second stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's top testbench (``eco/tb.patch``) measures sixteen rate shapes,
so windows of the first stepping's length would take about 90 s of
simulation against the bench rule of 40 s. Its windows hold about 30,000
entries instead. The cases are the first records of the committed rate
cases, the shapes of the second stepping and the listed shapes under the
mapping rule, written by ``eco/cases.py`` at that length (``rates/`` beside
the version-2 cases). A window runs from the commit of record 24 to the
commit of record N - 25, and ``RECORDS_COMMITTED`` is read back to back
until the last record commits. The first stepping's testbench places its
windows in the same way.

A shorter window needs its ends known more closely than half a read
interval, and the testbench gets that from two facts at the ports. First, a
read is timed by the falling ``reg_clk`` edge that raises its request. The
core samples the counter a fixed number of ``clk`` edges after that edge,
give or take one, while the end of a read moves by a whole ``reg_clk``
cycle with the phase of the two clocks. The first read of a window only
starts the chain and the records start as it ends, because a request that
follows a finished one waits one ``reg_clk`` cycle longer for the
acknowledge to clear. Second, records commit no faster than their entries
leave the top's emit stage, one a cycle, and write merging moves a commit by
at most two cycles. So a read that finds record ``j`` not yet committed
places the commit of a later record ``k`` at least
``entries(j + 1 .. k) - 2`` cycles after the read, and a read that finds
``j`` committed places an earlier ``k`` that much before it. Each end of the
window takes the tightest of these bounds over all reads of the case.

For example, ``workload`` has about 47 entries a record and a read every 51
cycles, so its 24 records before the window give about 22 reads. The commit
of record 24 is placed no earlier than 95 cycles after the read at cycle
3,886, which found record 22 not yet committed, and no later than a bound
carried back from the read at cycle 7,151. That is a range of 7 cycles with
the sample's phase, against 53 for the two reads around the commit alone. At
one entry per cycle the reads that came closest to some commit decide, so
each end is known to about 4 cycles. A shape below one entry per cycle gains
less, because the bound assumes the fastest rate, and ``null_doubles`` keeps
31 cycles.

At one entry per cycle a window of ``E`` entries with an uncertainty of
``U`` cycles shows 1.000 while ``U / E`` stays under 0.001, so these windows
would still show 1.000 with 30 cycles of uncertainty. The hard check of
0.999 fails a full-rate shape that loses more than about 40 cycles in its
window. The windows of ``signoff run signoff/ncs_top_revb.toml --only
design,bench -j 4`` at commit d5318b7, whose first ten shapes read as they
did at commit 53564a5:

.. list-table::
   :header-rows: 1

   * - Shape
     - Run
     - Entries in the window
     - Window, cycles
     - Uncertainty, cycles
     - Entries per cycle
   * - ``workload``
     - ``workload``
     - 31,058
     - 31,061
     - 9.0
     - 0.99990 +/- 0.00029
   * - ``wide_columns``
     - ``wide_columns``
     - 32,778
     - 32,780
     - 8.0
     - 0.99994 +/- 0.00024
   * - ``wide_list``
     - ``list_rates``
     - 29,952
     - 29,954
     - 8.0
     - 0.99993 +/- 0.00027
   * - ``run_lists``
     - ``list_rates``
     - 31,120
     - 31,122
     - 8.0
     - 0.99994 +/- 0.00026
   * - ``run_lists_6``
     - ``list_rates``
     - 31,120
     - 31,121
     - 8.0
     - 0.99997 +/- 0.00026
   * - ``run_lists_4``
     - ``list_rates``
     - 31,120
     - 31,122
     - 8.5
     - 0.99995 +/- 0.00027
   * - ``null_pairs``
     - ``null_rates``
     - 30,182
     - 30,184
     - 7.5
     - 0.99995 +/- 0.00025
   * - ``null_columns``
     - ``null_rates``
     - 30,312
     - 31,658
     - 13.5
     - 0.95750 +/- 0.00041
   * - ``null_runs``
     - ``null_rates``
     - 32,778
     - 35,324
     - 9.0
     - 0.92792 +/- 0.00024
   * - ``null_doubles``
     - ``null_rates``
     - 29,988
     - 34,070
     - 31.0
     - 0.88019 +/- 0.00080
   * - ``null_columns_spread``
     - ``null_rates``
     - 30,312
     - 30,313
     - 7.0
     - 0.99997 +/- 0.00023
   * - ``null_runs_spread``
     - ``null_rates``
     - 32,778
     - 32,781
     - 8.5
     - 0.99992 +/- 0.00026
   * - ``null_doubles_spread``
     - ``null_rates``
     - 29,988
     - 29,990
     - 8.0
     - 0.99993 +/- 0.00027
   * - ``lane_bursts``
     - ``null_rates``
     - 30,720
     - 30,722
     - 7.5
     - 0.99995 +/- 0.00024
   * - ``narrow_columns``
     - ``wide_columns``
     - 32,925
     - 33,074
     - 8.5
     - 0.99551 +/- 0.00026
   * - ``narrow_columns_spread``
     - ``wide_columns``
     - 32,925
     - 32,927
     - 8.0
     - 0.99994 +/- 0.00024

Every figure is printed to 0.001, and its uncertainty is at most 0.0008
entries per cycle (0.0003 for the full-rate shapes). The twelve runs took
23.5 s in that run (``rtl_simulation_s``), and 24.3 s on the first
stepping's bench (runs/bench_time.rst).

Lane testbench
~~~~~~~~~~~~~~

Both lane configurations are signed off with a testbench of their own
(``tb/lane/``), in which one ``ncs_lane`` is the design. It plays the top's
part at the lane's ports from each case's lane vectors (Test vectors, Lane
vectors): one lane's entries, commits and flushes go out on ``em_`` and
``cfg_flush``, the column settings and register reads on ``cfg_``, and the
testbench drives ``lp_ready`` and compares every ``lp_`` beat with the
model. A case runs one lane from idle to idle. The lanes of a case and the
cases of a run follow each other without a reset, so the expected page
sequence numbers are moved on by the pages that each column has already
sent. ``+version=2`` reads the vectors of the second stepping.

The testbench sends as the top does, and no earlier:

* An entry goes out in cycle ``k`` only if ``em_ready`` was high in cycle
  ``k - 2``, because the emit stage registers ``em_ready`` once ahead of its
  output register. ``+sender_delay=3`` sends one cycle later still. That is
  one reading of the five-entry look-ahead of Input hold, and the lane does
  not hold it: in run ``levels`` with seed 3, column 3 of lane 1 then
  closes a page over a bank still being read.
* A commit that travels without one of the lane's entries is a pulse in a
  cycle of its own.
* A flush may come in the cycle after the lane's last entry, and the next
  entry follows at least six cycles after it.
* The lane registers ``rst_n`` at its boundary, so its logic leaves reset
  one cycle after ``rst_n`` rises. The first access after a reset goes out
  in the cycle after that. A ``cfg_req`` pulse in the first cycle with
  ``rst_n`` high is lost, so the top must not send one there.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Pages
     - Every beat equals the model's: both words, ``lp_col``, ``lp_first``,
       ``lp_last`` and ``lp_single``, and the pages of the lane come in the
       model's order
   * - Framing
     - A page starts with ``lp_first``, keeps its column and ends with
       ``lp_last``; ``lp_single`` only on a last beat, with bits 127:64 zero
   * - Page ready
     - ``lp_valid`` in cycle ``k`` only if ``lp_ready`` was high in cycle
       ``k - 1`` or ``k - 2``, which is three pairs counted from the cycle in
       which the assembler lowers it
   * - Refill and close
     - The first entry of a column's page ``n`` arrives at most one cycle
       before page ``n - 2`` has sent its header, and the entry that closes
       page ``n`` at most one cycle before page ``n - 2`` has sent its last
       beat
   * - Idle
     - ``lp_idle`` is low while an entry sent two or more cycles before is
       not yet in a sent page, and high within 200 cycles of the last page
   * - Emit ready
     - ``em_ready`` and ``lp_valid`` are low after three edges of reset, and
       ``em_ready`` is high after three cycles of ``lp_idle`` with nothing
       arriving
   * - Configuration
     - One ``cfg_ack`` for each request, a cycle or more after it and within
       64 cycles. Column settings read back with reserved bits 0 and are
       cleared by reset. Addresses without a register read 0 and ignore
       writes. The status bit is a value that ``lp_idle`` showed during the
       read, the commit count lies between the commits sent three cycles
       before the request and those sent by the acknowledge, and both are
       exact at idle
   * - Rate
     - The full-rate shapes take at least 0.999 entries per cycle.
       ``null_columns`` stays under its drain bound plus 0.002, above which
       the lane has left out level writes that commits rely on. The bound
       is 8 / 9 in the first stepping and 28 / 29 in the second, whose level
       words hold 28 of this case's entries on average. The floor is 0.85,
       and 5 / 6 in the second stepping

The rate is counted from the 1000th entry of the case to the 1000th before
its end, in the cycles in which the lane could have taken an entry, so the
cycles of commit-only pulses are left out. The runs use fixed seeds, and the
resets run starts from random flop values.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases and traffic
   * - ``refill``
     - ``single_beat`` (a 64-bit column closing every 42 entries),
       ``level_pages`` with page ready held, let go for one page and held
       again, ``bit_pages``, ``flat``, ``full_schema`` and ``random_2``
       against 1% to 45% page ready and long holds, with flushes behind held
       pages
   * - ``levels``
     - ``flat`` and ``long_pages`` at full rate, then the level and null
       cases (``deep_optional`` to ``open_groups``) on every lane with random
       sender and page rates
   * - ``flushes``
     - ``nested_repeats`` and ``random_2``, whose lane streams flush every 16
       and 25 records, on every lane, half of them with held pages at each
       flush, and register reads in traffic
   * - ``random``
     - ``random_1`` on every lane at 50% page ready, in bursts of up to 40
       cycles, and with holds of up to 3000 cycles
   * - ``back_pressure``
     - ``flat`` at 20% page ready in single cycles, ``full_schema`` in short
       runs, ``long_pages`` and ``wide_columns`` with long holds
   * - ``workload``
     - Lane 0 of ``workload`` at full rate (figure ``leaves_per_cycle``),
       then its other lanes under random traffic
   * - ``wide_list``, ``wide_columns``, ``null_pairs``
     - The rate of each shape at full rate, ``null_pairs`` on every lane
   * - ``null_columns``
     - The rate of nulls over four columns, between 0.85 and 8 / 9
   * - ``resets``
     - Twelve resets of 2 to 52 cycles in traffic, some while pages wait
       behind held page ready, each followed by an access (reads of a column,
       the commit count or the status, or a column write) in the first cycle
       after the lane has left reset, then whole cases from sequence number 0
   * - ``registers``
     - Reset values, addresses without a register, settings with reserved
       bits, 300 commits without entries under reads, and
       ``empty_instances`` with reads in traffic

With ``+version=2`` the runs also take the run-rule cases of the second
stepping: ``levels`` adds ``run_one_page``, ``run_latency`` and
``run_across_close``, ``flushes`` adds ``run_flush``, ``refill`` adds
``run_refill`` and ``run_across_close`` under held page ready and
``run_close_ahead`` at 5% page ready, ``back_pressure`` adds
``run_saturation``, and ``null_columns`` adds ``run_null_columns``. Null
streams must then keep at least 5 / 6 entries per cycle.
``run_close_ahead`` closes each page on the largest move of its open slot
that six entries can make, from the slot end at which the five-entry
look-ahead holds the lane and the four-entry one does not yet. Counted from
the cycle in which a column raises ``hold``, this sender lets at most four
more entries reach it, so the five-entry terms of Input hold keep one entry
in reserve, and a lane without the level term of the five-entry look-ahead
fails the case only with ``+sender_delay=3``.

With the first stepping the twelve runs take about 7 s of simulation in the
sign-off command, reach every line and branch of the lane, and catch 27 of
30 mutants and 17 of 20 in control logic (the mutant record gives the
survivors). The first stepping cannot close a page on its 4095-entry limit
with six columns, because its largest page holds 2,688 entries. In the
second stepping ``run_saturation`` does.

RTL freeze
----------

The RTL was first frozen at commit 377525e, with ``COLUMNS`` at 6. The
lane's page redesign, made for the failing ``wide_list`` and
``wide_columns`` runs, changed the lane and the top's page assembler and
arbiter, and the RTL is frozen again at commit d4546e9, the last change of
that redesign. The lane outline was derived from its netlist and frozen at
commit 50d62ba. After the freeze, an RTL change needs a reason from a
report, a review or a failing test.

The table gives the cells of the first full pass on the first freeze and of
the final layouts on the second (``make route`` on commit 50d62ba, and
8eeb5a1 for the top, whose grid changed there). Hold
buffers are counted by the repair's own instance names.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized, first
     - Placed, first
     - Synthesized, now
     - Placed, now
     - Hold buffers, first
     - Hold buffers, now
   * - ``ncs_walker``
     - 18,080
     - 22,619
     - 18,080
     - 20,968
     - 1,987
     - 940
   * - ``ncs_lane`` (each of four)
     - 24,145
     - 29,911
     - 33,650
     - 37,083
     - 3,813
     - 1,182
   * - ``ncs_top`` (own logic)
     - 9,455
     - 21,097
     - 9,343
     - 18,746
     - 4,215
     - 1,974
   * - All levels
     - 124,115
     - 163,360
     - 162,023
     - 188,046
     - 21,454
     - 7,642

The placed count is 59% over the 118,000 that the statement of work plans.
Most of the growth since the first pass is the page redesign, whose
read-ahead buffers (32 words of 64 bits), striped write queues and 128-bit
page port add 9,505 synthesized cells to each lane. Layout buffering fell
from 39,245 to 26,023 cells over the first pass. Hold buffers fell by almost
two thirds, because three quarters of them had been on scan links between flops
on different clock-tree leaves, and the chains are now ordered by leaf after
the tree. At the top, the page bits no longer get four or five slew buffers
behind a weak partition output, since the outputs leave through BUFx6f.
The top still holds 6,436 slew and repair buffers. In its build on commit
50d62ba, with 6,677 of them, 4,551 were slew buffers. Repair at global route puts 3,940 buffers on 3,485 nets that run
over or into the partitions and need sharper edges against their switching
neighbours. Traced back to their drivers, the slew buffers serve the west
lanes' page bits (741 and 738), which run about 150 um along the middle
channel to the east strip, the top's own flops whose QN is turned into Q
(929), ``scan_en`` (301) and the east lanes' configuration read data (304).
