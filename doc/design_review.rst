Hopeite-NCS design review
=========================

The plan was reviewed before design work from the requirements and the
specification alone, by working concrete cases through it. A second reading added five cases
(R2-1 to R2-5). RTL design found D-1, and a review of the changed design
found D-2. The plan and the specification carry every fix below.

Runs are named by their ``+test=`` argument to the top-level testbench.
Every run compares the page output with the reference model and ends by
clearing ``enable``, setting ``flush``, waiting for ``idle`` and checking
that the records accepted and committed both equal the records sent.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Schema ``repeated r { optional x }`` with the record ``r{x=1}, r{},
       r{x=2}``. The empty middle instance has no leaf of its own, so its
       null (rep 1, def 1) has nothing to travel with and is lost. A
       ``rec_tlast`` beat with both slots empty made no step at all, so the
       record got neither its closing nulls nor ``em_commit``, and the
       committed count fell behind for good.
     - Serious
     - Token kind 2 (empty group instance) and the end step. Steps without a
       leaf run through the loop and emit their nulls.
     - ``test=empty`` (cases with empty instances, empty lists, records with
       no token, and end steps)
   * - DR-2
     - Schema ``repeated G { a; repeated H { z } }`` with the record
       ``G{a=1, H{z=1}}, G{a=2, H{z=2}}``. Opening the second ``G`` updated
       only ``G``'s stack entry, so ``z=2`` was taken as a repeat of ``H``
       and got rep 2 instead of 1. A repeated leaf given as ``x=1, x=2, y=5``
       gave ``x=2`` rep 0, or ``y=5`` rep 1.
     - Serious
     - The loop writes a range of depths. The shallowest opened entry
       decides repeat or new, deeper opened entries inherit its level, and
       deeper old entries are invalidated. A repeated leaf is compared with
       its parent entry's last child.
     - ``test=nested``, ``test=deep``, ``test=random_1``
   * - DR-3
     - A lane stops, and its ready reaches the walker two edges late because
       it is registered in the top and again in the walker. With a
       two-entry skid buffer an entry is lost or taken twice, and a lossless
       version runs the bus at 0.67 or 0.5 entries per cycle. A one-beat
       page assembler on the same registered loop moves 4 words in 7
       cycles.
     - Serious
     - A four-entry emit stage whose ready is high only while three entries
       are free. A two-beat assembler per lane.
     - ``test=random_1`` (input gaps and half-rate ``pg_tready``),
       ``test=workload`` (``leaves_per_cycle``)
   * - DR-4
     - A list of single-leaf structs given with one slot per group token
       costs open, leaf and close, 1.5 slots a leaf, so the walker runs at
       0.67 leaves per cycle with the input never starved. Folding the
       closes into the leaf before them holds that leaf's step until the
       next token arrives, which lands its write at edge 13 to 17, or never
       if the source pauses.
     - Serious
     - Open and close counts travel in the leaf's own slot, so a leaf costs
       one slot and a step is complete in its own beat.
     - ``test=workload`` (nested lists), ``test=latency`` (case
       ``deep_closes``: a leaf at depth 16 that closes 15 groups, with
       ``COMMIT_LATENCY`` at most 12)
   * - DR-5
     - Every entry wrote its partial level word through to the single-port
       128x64 that holds both level halves, leaving the page reader no
       cycles. A one-column list of 32-bit values ran at 0.65 entries per
       cycle, and one lane of 32-bit values with 8-bit levels at 0.89.
     - Serious
     - Write merging (a partial value word, or a level word holding a null,
       waits at most two cycles), and the drain bound stated in SRAM port
       cycles. The workload uses the most concentrated column mapping that
       the bound allows.
     - ``test=workload`` (lane 0 takes about 86% of the entries, 32-bit
       values with 8-bit levels), ``test=wide_list`` (over the bound, the
       input slows and nothing is lost)
   * - DR-6
     - The host clears ``enable`` with 200 steps buffered and an 8-bit page
       half full, then sets that column to 16 bits. The write is taken and
       the page is packed at two widths under one header. A schema write in
       the same window mixes two schemas in one record.
     - Serious
     - Schema and column writes are carried out only while ``idle`` is
       high. Otherwise they are refused, the register keeps its value and
       ``ERROR.refused`` is set.
     - ``test=random_2`` (writes during traffic and after disable with pages
       held back)
   * - DR-7
     - The 9-edge latency table holds only for an entry that waits behind no
       other. Behind a null fill, a buffer backlog or delayed closes, an
       entry arrives 13 to 514 edges after its beat, so a commit counted at
       a fixed delay from the beat would run ahead of the data.
     - Serious
     - The latency bound is defined for entries that wait behind no other,
       and the specification says so. The commit is counted at a fixed
       delay after the lanes take it, past their bounded path, which never
       stalls.
     - ``test=latency`` (``COMMIT_LATENCY`` at most 12, committed count read
       after each record), ``test=random_2`` (committed never ahead of
       accepted in traffic), and the lane's assertion that every taken
       entry is written within five edges of its input register, which
       runs in every bench run
   * - DR-8
     - A flat record gives two steps a beat, but the record buffer writes
       one step per cycle while the walk reads the other bank. ``rec_tready``
       counted only free entries, so a step of the third beat was dropped.
     - Moderate
     - The write side takes one step per cycle, a two-step beat holds
       ``rec_tready`` low for one cycle, and the step queue's room counts
       too.
     - ``test=flat`` (two slots a beat, input and output never held)
   * - DR-9
     - After ``rst_n`` falls, the walker's registered reset takes one more
       edge, so a beat is taken and dropped. ``pg_tvalid`` stays high into
       reset. ``reg_ack`` can rise up to 20 ns after the core has entered
       reset and cleared the register that was read.
     - Moderate
     - ``rec_tready`` and ``pg_tvalid`` are gated in the top, ``reg_ack`` is
       held low under the core reset synchronized into ``reg_clk``, and the
       minimum reset lengths count every register on the way.
     - ``test=core_reset``, ``test=register_reset``, ``test=both_resets``
   * - DR-10
     - Fifteen optional groups around an optional leaf give def 16, and
       fifteen repeated groups give rep 16. Four-bit levels wrap to 0.
     - Moderate
     - Five-bit levels on the emit bus and in the lanes.
     - ``test=deep`` (15-deep optional and repeated schemas)
   * - DR-11
     - Up to five hold buffers per SRAM input pin add about 5,800 cells,
       4.9% above the 118,000 that ``COLUMNS`` is set against.
     - Moderate
     - The count is taken from the trial placement, and the hold buffers
       are reported beside it.
     - The trial placement's run record in ``runs/``
   * - R2-1
     - A record's last leaf has already left the walker when its final beat
       arrives, and that beat carries ``rec_tlast`` with both slots empty and
       nothing left to fill. No entry remains to carry ``em_commit``, so the
       committed count stays one short.
     - Serious
     - An end step that makes no null sends a commit-only transfer
       (``em_col`` = 15), which passes the top's emit stage in order with
       the entries and goes to no lane.
     - ``test=empty`` (end steps that fill nulls and end steps that only
       commit)
   * - R2-2
     - A core reset alone cleared ``reg_ack`` and the stream gates
       asynchronously, while the requester and the stream neighbours were
       still running, so their flops could go metastable.
     - Serious
     - Both resets are synchronized on assertion and release. ``reg_ack``
       comes from a ``reg_clk`` flop, and an acknowledge that is already
       high stays high until ``reg_req`` falls. The ``rec_tready`` and
       ``pg_tvalid`` gates come from ``clk`` flops. The minimum reset length
       counts these cycles.
     - ``test=both_resets`` (each reset in every cycle of a register
       transfer, with a check that ``reg_ack`` never rises under core
       reset), ``test=core_reset``, and the sign-off crossing check
   * - R2-3
     - A list of 64-bit values in one column fills a value word every cycle.
       Every page of value words also carries 4 header words and its level
       words, so the lane's single page port moves fewer than one entry per
       cycle (0.86 with eight columns, measured 0.82 with six).
     - Moderate
     - Still open. A lane's single 64-bit page port and single-port SRAMs
       cannot drain 64 value bits plus levels and header every cycle. The
       specification states the bound and the resulting rate. The fix needs
       a wider lane page port and values striped over both value SRAMs,
       which changes the lane's pins and memory organization.
     - ``test=wide_list`` (prints the rate, no loss)
   * - R2-4
     - Disable and flush had no defined order against data already taken.
       A flush could close pages before buffered entries reached them, and
       a disable could cut a record in half.
     - Serious
     - Fixed in the specification. A disable takes effect at the next
       record boundary. A flush waits until the input is between records
       and the record buffer, walker and emit path are empty. ``idle``
       requires that no record is open.
     - Every run's closing sequence, and ``test=random_2`` (enable cleared
       in the middle of a record, a refused schema write before ``idle``,
       and a flush written while pages drain)
   * - R2-5
     - Run-length coding in the second stepping would keep entries out of
       SRAM while a run stays open, so the committed count would run ahead
       of the data.
     - Moderate
     - Not built yet. The specification requires the level word that holds
       the open run to be written through within the two-cycle merge limit.
     - The second stepping's testbench must show it. No run exists yet.
   * - D-1
     - The two-beat page assembler of DR-3 cannot keep ``lp_ready`` to the
       room-for-three rule. Beat 1 fills at its fourth word, the next word
       is a page's last and closes beat 0, and the next page's first word
       has nowhere to go. The correct two-beat rule runs a lane at 0.67
       words per cycle, below what a lane of 32-bit values needs.
     - Serious
     - Three beats per lane assembler, so ``lp_ready`` follows the
       room-for-three rule and a lane moves one word per cycle.
     - ``test=workload`` and ``test=random_1`` (page words compared, the
       assembler's overflow assertion in every run)
   * - D-2
     - With six columns, lane addresses 0x06 to 0x3F hold no register, but
       a write to one of them while the block was busy was counted as a
       refused column write and set ``ERROR.refused``. Software written for
       eight columns would see false errors.
     - Low
     - Only addresses below ``COLUMNS`` count as column writes. Others are
       ignored and acknowledged, as the specification says.
     - ``test=random_2`` (a write to lane address 0x3F in traffic leaves
       ``ERROR`` clear; seen to fail on the design before the fix)

Page rate for every record shape
--------------------------------

The lane's page organization was redesigned so that every record shape that
the SRAM ports can carry runs at one entry per cycle (plan, Drain bound).
Before the RTL, a review of the striped pages from the requirements, the
specification and the plan found RR-1 to RR-6. Closure of the first full pass
found C-1 to C-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C-1
     - Six 64-bit leaves per record over the six columns of one lane. Each
       value SRAM must do useful work in every cycle, but pages alternated
       between the SRAMs, so the reader and writer met on one port. Measured
       0.506 entries per cycle on the first-pass lane.
     - Serious
     - Pages striped word by word over both value SRAMs, a reader that reads
       whichever SRAM the writes leave free, and a 128-bit ``lp_``.
     - ``test=wide_columns`` (1.000), ``test=wide_list`` (0.857 before,
       1.000 after)
   * - C-2
     - Nulls that visit three or more columns of one lane in turn. Each null
       writes its level word within two cycles, so the level SRAM takes 1 +
       1/e accesses per entry on one port.
     - Moderate
     - None within the specified memories, listed as a miss. The
       specification states the rate ``e / (e + 1)`` and the host's mapping
       rule that keeps every record away from this shape.
     - ``test=null_columns`` (0.833 first pass, 0.865 striped pages, against
       0.889 for 8-bit levels); ``null_columns_spread`` and ``lane_bursts``
       under the mapping rule (1.000)
   * - C-3
     - Shift mode held ``scan_en`` at 1 by case analysis, so its switch
       between shift and capture at 100 MHz, into every scan flop and clock
       gate, was timed in no mode.
     - Moderate
     - Shift mode times ``scan_en`` as an input with the shift budget and
       leaves only ``test_mode`` to case analysis.
     - Sign-off slack in shift mode
   * - RR-1
     - 1-bit leaves with 10-bit levels in columns 0, 2 and 4 of one lane. A
       page holds one value word, word 0 lies in the same SRAM for all three
       columns in both banks, and that SRAM is written every cycle, so the
       closed page cannot be read (0.984 in the reviewer's model).
     - Serious
     - Word ``k`` of column ``c`` in bank ``b`` lies in SRAM ``(k + c + b) mod
       2``, so the filling bank and the bank being read start on opposite
       SRAMs.
     - Rate runs of the testbench
   * - RR-2
     - 8-bit leaves in columns 0, 2 and 4 and a 64-bit leaf in column 1. One
       SRAM takes 28 writes in 32 cycles while the other is free, and a
       16-word read-ahead holds only 8 words of the free SRAM (0.998).
     - Serious
     - Read-ahead of 16 words per SRAM, 32 in all.
     - Rate runs of the testbench
   * - RR-3
     - 1-bit leaves in two columns with a 64-bit leaf in a third. The narrow
       columns rewrite their partial words on one SRAM for 192 cycles after
       a page turn, and the reads owed on that SRAM exceed its free cycles
       (about 0.997 in the reviewer's model).
     - Moderate
     - None in the lane. No fixed word-to-SRAM map splits two of three
       narrow columns. Listed in the specification's Drain bound with its
       rate, and kept away from every record by the host's mapping rule.
     - ``narrow_columns`` in run ``wide_columns`` of both top testbenches
       (0.996), and the same records under the mapping rule,
       ``narrow_columns_spread`` (1.000)
   * - RR-4
     - With 138 ``lp_`` pins, the middle channel's segment east of the
       centre channel carried the west lanes' pages and the east lanes' emit
       and configuration pins, 102% of its horizontal tracks. The top's
       global route overflowed there (x 202 to 209 um, y 117 um).
     - Serious
     - The lane's emit, configuration and test pins moved to its west edge,
       so the east lanes are reached up the centre channel.
     - Top global route of the trial layout, no overflow
   * - RR-5
     - The read-ahead and the wider page port add some 1,100 flops, so the
       frozen outline would be far over 51%.
     - Serious
     - The lane outline is derived again from the new netlist at 51%.
     - Floorplan check in CI
   * - RR-6
     - A 64-bit column with zero level bits and the page sink stalled. The
       reader could pass five words of a page before its header was sent, so
       the next page in that bank could change the header's statistics.
     - Low
     - Header words are held until the page's first beat is sent.
     - Lane assertion on the held header

Second stepping
---------------

A review of revision B (run-length coded levels) from the requirements, the
specification and the plan found RB-1 to RB-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - RB-1
     - A 64-bit list with 10 level bits whose every entry starts a run. Two
       runs fit a word, so a page of 20 entries takes 10 level writes and 10
       level reads, exactly one level access per cycle.
     - Serious
     - Listed as a rate exception of the second stepping until measured.
     - A revision-B rate run
   * - RB-2
     - Nulls of three optional leaves in turn, each starting a run. Writing a
       word again when a run starts in the next word adds a fifth write per
       four entries.
     - Serious
     - A level word is written only when it changed since its last write.
     - Revision-B runs and the write-queue assertion
   * - RB-3
     - A page of one run. The reader counted as inside the page before the
       run-length header was sent, so the next page in that bank could
       change it.
     - Serious
     - The run-length header is sent before the reader enters a page.
     - Revision-B runs
   * - RB-4
     - ``ID`` is the same in both steppings, so software learns the format
       only from each page's version byte.
     - Low
     - None, since the top does not change. The version field of every page
       header tells the format.
     - None

Version-2 level slots
---------------------

The level slots of the second stepping replaced its fixed run entries,
because every fixed entry carried a 12-bit count also for a pair that does
not repeat. The changed Second stepping section of the interface
specification and the plan's drain bound were reviewed from the
requirements alone before the RTL was changed, which found RC-1 to RC-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - RC-1
     - Nulls with 3 bits of levels that each start a run, over three columns
       in turn. The 16th null of a column writes its word through, and the
       next null starts a slot in the next word. Writing the word again
       there, unchanged, adds a write per 16 entries and takes the rate from
       16 / 17 to 16 / 18.
     - Serious
     - The specification now says that a word left behind by a new slot, or
       by a page close, is written only if it changed since its last write,
       which the lane already did (RB-2).
     - ``null_runs`` in the revision-B rate runs
   * - RC-2
     - Nulls in runs of two over three columns, with 3 bits of levels. Each
       run slot holds two entries in 16 bits, so a word holds 8 entries and
       the stream is taken at 8 / 9 = 0.889, below the first stepping's
       0.955 and the 0.941 stated for runs of one.
     - Serious
     - The drain bound now takes ``e`` as the fewest entries that a closed
       word can hold, given for every level width, and lists the shape.
       Merging short runs into entry slots would pack new entries for
       repeated pairs, which the statement of work rules out.
     - ``null_doubles`` in the revision-B rate runs
   * - RC-3
     - The text said that one run can hold nulls and present entries. A
       present entry has its node's ``def_level`` and a null a smaller one,
       so no run can hold both, and the rule that a present entry forces no
       write relies on that.
     - Low
     - Sentence replaced by the rule that def separates them.
     - Model test of every case (runs compared with the entries)
   * - RC-4
     - The drain bound's ``wide_columns`` row gave ``e`` as 84 with 2 level
       bits, more than a page of 42 entries can hold.
     - Low
     - The row now gives the lane's columns with level bits (three of six,
       10 bits), ``e`` 6 and 42.
     - Plan table from the model
   * - RC-5
     - The run-length header is sent from flops, so the largest page grows
       to 57 words (15 beats) from the first stepping's 56.
     - Low
     - The header is the first word of the level section as sent, as the
       statement of work asks. The page output takes pages beat by beat with
       no length limit, so the top is unchanged.
     - ``run_across_close`` and ``run_refill`` (full level regions) in
       ``run_rules``
