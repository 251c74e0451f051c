diff -ruN a/rtl/lane/ncs_lane.sv b/rtl/lane/ncs_lane.sv
--- a/rtl/lane/ncs_lane.sv
+++ b/rtl/lane/ncs_lane.sv
@@ -1,7 +1,7 @@
-// Lane partition: packs the entries of its columns into ping-pong pages and sends the closed pages.
-// An entry taken at input register edge T is merged into its column's pack registers at T+1, and its
-// value word (its level word for a null) is written to memory at T+2, or up to two edges later when
-// the word waits to merge with the next entries. Pages are striped word by word over the two value
+// Lane partition: packs the entries of its columns into ping-pong pages, with the levels of each
+// column coded as runs, and sends the closed pages. An entry taken at input register edge T is merged
+// into its column's pack registers at T+1, and its value word (its level word for a null) is written
+// to memory at T+2, or up to two edges later when the word waits to merge with the next entries. Pages are striped word by word over the two value
 // SRAMs, so the reader takes whichever SRAM the writes leave free. The lane never stalls an entry it
 // has taken, so em_ready falls instead while a column's next entries could overtake the reader in a
 // bank it refills.
@@ -140,6 +140,9 @@
   // Column outputs
   logic [COLUMNS-1:0][5:0]        value_offset;
   logic [COLUMNS-1:0][5:0]        level_offset;
+  logic [COLUMNS-1:0][5:0]        kind_position;
+  logic [COLUMNS-1:0][11:0]       run_count;
+  logic [COLUMNS-1:0]             run_slot;
   logic [COLUMNS-1:0]             bank;
   logic [COLUMNS-1:0]             value_due;
   logic [COLUMNS-1:0]             value_side;
@@ -158,6 +161,9 @@
   logic [COLUMNS-1:0][6:0]        level_push_address;
   logic [COLUMNS-1:0][63:0]       level_push_word;
   logic [COLUMNS-1:0][1:0]        level_push_slack;
+  logic [COLUMNS-1:0]             level_spill;
+  logic [COLUMNS-1:0][1:0]        level_spill_slack;
+  logic [COLUMNS-1:0]             level_spill_lazy;
   logic [COLUMNS-1:0]             close;
   logic [COLUMNS-1:0]             hold;
   logic [COLUMNS-1:0]             flush_blocked;
@@ -169,6 +175,7 @@
   logic [COLUMNS-1:0][1:0][15:0]  header_sequence;
   logic [COLUMNS-1:0][1:0][5:0]   header_value_words;
   logic [COLUMNS-1:0][1:0][3:0]   header_level_words;
+  logic [COLUMNS-1:0][1:0][8:0]   header_runs;
   logic [COLUMNS-1:0][1:0][63:0]  header_minimum;
   logic [COLUMNS-1:0][1:0][63:0]  header_maximum;
 
@@ -177,12 +184,20 @@
   logic [9:0]         entry_settings;
   logic [5:0]         entry_value_offset;
   logic [5:0]         entry_level_offset;
+  logic [5:0]         entry_kind_position;
+  logic [11:0]        entry_run_count;
+  logic               entry_run_slot;
+  logic [63:0]        entry_level_word;
   logic               entry_bank;
 
   always_comb begin
     entry_settings = '0;
     entry_value_offset = '0;
     entry_level_offset = '0;
+    entry_kind_position = '0;
+    entry_run_count = '0;
+    entry_run_slot = 1'b0;
+    entry_level_word = '0;
     entry_bank = 1'b0;
     for (int c = 0; c < COLUMNS; c++) begin
       column_entry[c] = in_valid && in_column == 4'(c);
@@ -190,6 +205,10 @@
         entry_settings = settings[c];
         entry_value_offset = value_offset[c];
         entry_level_offset = level_offset[c];
+        entry_kind_position = kind_position[c];
+        entry_run_count = run_count[c];
+        entry_run_slot = run_slot[c];
+        entry_level_word = level_word[c];
         entry_bank = bank[c];
       end
     end
@@ -231,20 +250,34 @@
   assign value_extended = value_masked | ((entry_settings[3] && value_sign) ? ~value_mask : 64'd0);
   assign value_shifted = value_masked << entry_value_offset;
 
-  // Level entry: rep in the low bits, def above it
+  // Entry slot: rep in the low bits, def above it, then a kind bit of 0
   logic [2:0]  rep_bits;
   logic [2:0]  def_bits;
   logic [4:0]  rep_kept;
   logic [4:0]  def_kept;
-  logic [11:0] level_entry;
+  logic [9:0]  level_pair;
   logic [63:0] level_shifted;
+  logic [63:0] level_extended;
+  logic [11:0] level_count;
+  logic [11:0] count_toggle;
+  logic [12:0] slot_toggle;
 
   assign rep_bits = entry_settings[6:4];
   assign def_bits = entry_settings[9:7];
   assign rep_kept = in_rep & 5'((8'd1 << rep_bits) - 8'd1);
   assign def_kept = in_def & 5'((8'd1 << def_bits) - 8'd1);
-  assign level_entry = {7'd0, rep_kept} | ({7'd0, def_kept} << rep_bits);
-  assign level_shifted = {52'd0, level_entry} << entry_level_offset;
+  assign level_pair = {5'd0, rep_kept} | ({5'd0, def_kept} << rep_bits);
+  assign level_shifted = {54'd0, level_pair} << entry_level_offset;
+
+  // One count increment serves the lane, because at most one entry arrives per cycle. The kind bit
+  // and count of the open slot are updated by flipping the bits that change, which keeps a 64-bit
+  // carry chain off the path from the input register to the pack register. An entry slot that grows
+  // has zeros above its kind bit, so it flips the kind bit and bit 1 of the count (count 2). A page
+  // closes before a count passes 4095, so the increment never leaves its field.
+  assign level_count = entry_run_count + 12'd1;
+  assign count_toggle = entry_run_count ^ level_count;
+  assign slot_toggle = entry_run_slot ? {count_toggle, 1'b0} : 13'b101;
+  assign level_extended = entry_level_word ^ ({51'd0, slot_toggle} << entry_kind_position);
 
   // Statistics stage
   logic [COLUMNS-1:0] stats_valid;
@@ -314,6 +347,10 @@
       .entry_record      (in_rep == 5'd0),
       .value_shifted     (value_shifted),
       .level_shifted     (level_shifted),
+      .entry_rep         (in_rep),
+      .entry_def         (in_def),
+      .level_extended    (level_extended),
+      .level_count       (level_count),
       .flush             (column_flush),
       .stats_valid       (stats_valid[c]),
       .stats_bank        (stats_bank),
@@ -328,6 +365,9 @@
       .reader_value_passed(reader_value_passed),
       .value_offset      (value_offset[c]),
       .level_offset      (level_offset[c]),
+      .kind_position     (kind_position[c]),
+      .run_count         (run_count[c]),
+      .run_slot          (run_slot[c]),
       .bank              (bank[c]),
       .value_due         (value_due[c]),
       .value_side        (value_side[c]),
@@ -346,6 +386,9 @@
       .level_push_address(level_push_address[c]),
       .level_push_word   (level_push_word[c]),
       .level_push_slack  (level_push_slack[c]),
+      .level_spill       (level_spill[c]),
+      .level_spill_slack (level_spill_slack[c]),
+      .level_spill_lazy  (level_spill_lazy[c]),
       .close             (close[c]),
       .hold              (hold[c]),
       .flush_blocked     (flush_blocked[c]),
@@ -357,6 +400,7 @@
       .header_sequence   (header_sequence[c]),
       .header_value_words(header_value_words[c]),
       .header_level_words(header_level_words[c]),
+      .header_runs       (header_runs[c]),
       .header_minimum    (header_minimum[c]),
       .header_maximum    (header_maximum[c])
     );
@@ -370,6 +414,10 @@
   logic [6:0]  level_job_address;
   logic [63:0] level_job_word;
   logic [1:0]  level_job_slack;
+  logic [6:0]  spill_job_address;
+  logic [63:0] spill_job_word;
+  logic [1:0]  spill_job_slack;
+  logic        spill_job_lazy;
 
   always_comb begin
     value_push_target = 1'b0;
@@ -379,6 +427,10 @@
     level_job_address = '0;
     level_job_word = '0;
     level_job_slack = '0;
+    spill_job_address = '0;
+    spill_job_word = '0;
+    spill_job_slack = '0;
+    spill_job_lazy = 1'b0;
     for (int c = 0; c < COLUMNS; c++) begin
       value_push_target = value_push_target | (value_push[c] & value_push_side[c]);
       value_job_address = value_job_address | ({8{value_push[c]}} & value_push_address[c]);
@@ -387,6 +439,10 @@
       level_job_address = level_job_address | ({7{level_push[c]}} & level_push_address[c]);
       level_job_word = level_job_word | ({64{level_push[c]}} & level_push_word[c]);
       level_job_slack = level_job_slack | ({2{level_push[c]}} & level_push_slack[c]);
+      spill_job_address = spill_job_address | ({7{level_spill[c]}} & level_address[c]);
+      spill_job_word = spill_job_word | ({64{level_spill[c]}} & level_word[c]);
+      spill_job_slack = spill_job_slack | ({2{level_spill[c]}} & level_spill_slack[c]);
+      spill_job_lazy = spill_job_lazy | (level_spill[c] & level_spill_lazy[c]);
     end
   end
 
@@ -423,6 +479,11 @@
       .push_address(value_job_address),
       .push_word   (value_job_word),
       .push_slack  (value_job_slack),
+      .spill       (1'b0),
+      .spill_address('0),
+      .spill_word  ('0),
+      .spill_slack ('0),
+      .spill_lazy  (1'b0),
       .read_request(reader_value_request[m]),
       .read_address(reader_value_address[m]),
       .read_grant  (value_read_grant[m]),
@@ -455,6 +516,12 @@
   );
 
   // Level memory
+  // Spills, pushes at page closes and the nulls' write-throughs can keep the port busy for many
+  // cycles in a row. An entry adds at most one word to those queued or dirty in the pack registers,
+  // and the port writes one of them in every cycle in which the queue is not empty. At most COLUMNS
+  // words are dirty while the queue is empty, so the queue never holds more than COLUMNS + 1.
+  localparam int LEVEL_QUEUE_DEPTH = COLUMNS + 1;
+
   logic        level_sram_enable;
   logic        level_sram_write;
   logic [6:0]  level_sram_address;
@@ -462,7 +529,8 @@
   logic [63:0] level_sram_rdata;
 
   ncs_lane_write_port #(
-    .ADDRESS_WIDTH(7)
+    .ADDRESS_WIDTH(7),
+    .DEPTH        (LEVEL_QUEUE_DEPTH)
   ) u_level_port (
     .clk         (clk),
     .reset       (reset),
@@ -475,6 +543,11 @@
     .push_address(level_job_address),
     .push_word   (level_job_word),
     .push_slack  (level_job_slack),
+    .spill       (level_spill != '0),
+    .spill_address(spill_job_address),
+    .spill_word  (spill_job_word),
+    .spill_slack (spill_job_slack),
+    .spill_lazy  (spill_job_lazy),
     .read_request(reader_level_request),
     .read_address(reader_level_address),
     .read_grant  (level_read_grant),
@@ -510,6 +583,7 @@
     .header_sequence   (header_sequence),
     .header_value_words(header_value_words),
     .header_level_words(header_level_words),
+    .header_runs       (header_runs),
     .header_minimum    (header_minimum),
     .header_maximum    (header_maximum),
     .value_request     (reader_value_request),
@@ -548,6 +622,6 @@
     end
   end
 
-  one_push_per_memory : assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones(value_push) <= 1 && $countones(level_push) <= 1);
+  one_push_per_memory : assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones(value_push) <= 1 && $countones(level_push) <= 1 && $countones(level_spill) <= 1);
 
 endmodule
diff -ruN a/rtl/lane/ncs_lane_column.sv b/rtl/lane/ncs_lane_column.sv
--- a/rtl/lane/ncs_lane_column.sv
+++ b/rtl/lane/ncs_lane_column.sv
@@ -1,12 +1,15 @@
-// One lane column: value and level packing, the open page's counters and the headers of both banks.
-// An entry is merged into the column's value and level pack registers at the pack edge. A word that
-// completes, or the last word of a page closed by an entry, leaves as a job for its memory's write
-// queue, while a partial word stays here and is written in place once its oldest unwritten entry has
-// no slack left. Headers and statistics are kept per bank, so a closed page waits for the reader while
-// the next page fills the other bank. Value words of a page alternate between the two value SRAMs, and
-// the two banks start on opposite SRAMs, so the reader can take one SRAM while the column writes the
-// other. The page after that may start in the bank that is still being read, as long as it writes
-// only words that the reader has passed.
+// One lane column: value packing, run coding of levels, the open page's counters and the headers of
+// both banks. An entry is merged into the value pack register at the pack edge. In the level pack
+// register it either counts in the open slot, which turns an entry slot into a run slot where its
+// word has room for the count, or it starts an entry slot after the open one or at bit 0 of the next
+// word, so a slot never moves once placed. A value word that completes, a level word left behind when
+// a slot starts in the next word, or the last word of a page closed by an entry, leaves as a job for
+// its memory's write queue, while a partial word stays here and is written in place once its oldest
+// unwritten entry has no slack left. Headers and statistics are kept per bank, so a closed page waits
+// for the reader while the next page fills the other bank. Value words of a page alternate between
+// the two value SRAMs, and the two banks start on opposite SRAMs, so the reader can take one SRAM
+// while the column writes the other. The page after that may start in the bank that is still being
+// read, as long as it writes only words that the reader has passed.
 module ncs_lane_column
   import ncs_pkg::*;
 #(
@@ -22,6 +25,10 @@
   input  logic                  entry_record,
   input  logic [63:0]           value_shifted,
   input  logic [63:0]           level_shifted,
+  input  logic [4:0]            entry_rep,
+  input  logic [4:0]            entry_def,
+  input  logic [63:0]           level_extended,
+  input  logic [11:0]           level_count,
   input  logic                  flush,
 
   input  logic                  stats_valid,
@@ -40,6 +47,9 @@
 
   output logic [5:0]            value_offset,
   output logic [5:0]            level_offset,
+  output logic [5:0]            kind_position,
+  output logic [11:0]           run_count,
+  output logic                  run_slot,
   output logic                  bank,
 
   output logic                  value_due,
@@ -60,6 +70,9 @@
   output logic [6:0]            level_push_address,
   output logic [63:0]           level_push_word,
   output logic [1:0]            level_push_slack,
+  output logic                  level_spill,
+  output logic [1:0]            level_spill_slack,
+  output logic                  level_spill_lazy,
 
   output logic                  close,
   output logic                  hold,
@@ -73,6 +86,7 @@
   output logic [1:0][15:0]      header_sequence,
   output logic [1:0][5:0]       header_value_words,
   output logic [1:0][3:0]       header_level_words,
+  output logic [1:0][8:0]       header_runs,
   output logic [1:0][63:0]      header_minimum,
   output logic [1:0][63:0]      header_maximum
 );
@@ -93,7 +107,6 @@
   logic [3:0]  settings_level_bits;
   logic [6:0]  width;
   logic [11:0] value_capacity;
-  logic [9:0]  level_capacity;
 
   assign width_code = settings[2:0];
   assign value_signed = settings[3];
@@ -126,35 +139,22 @@
     endcase
   end
 
-  // Whole level entries per page
-  always_comb begin
-    case (settings_level_bits)
-      4'd0: level_capacity = 10'd0;
-      4'd1: level_capacity = 10'(LEVEL_REGION * 64);
-      4'd2: level_capacity = 10'(LEVEL_REGION * 32);
-      4'd3: level_capacity = 10'(LEVEL_REGION * 21);
-      4'd4: level_capacity = 10'(LEVEL_REGION * 16);
-      4'd5: level_capacity = 10'(LEVEL_REGION * 12);
-      4'd6: level_capacity = 10'(LEVEL_REGION * 10);
-      4'd7: level_capacity = 10'(LEVEL_REGION * 9);
-      4'd8: level_capacity = 10'(LEVEL_REGION * 8);
-      4'd9: level_capacity = 10'(LEVEL_REGION * 7);
-      4'd10: level_capacity = 10'(LEVEL_REGION * 6);
-      4'd11: level_capacity = 10'(LEVEL_REGION * 5);
-      4'd12: level_capacity = 10'(LEVEL_REGION * 5);
-      default: level_capacity = 10'(LEVEL_REGION * 4);
-    endcase
-  end
-
-  // Page limits, registered off the entry path. Settings change only while the lane is idle.
+  // Slot limits, registered off the entry path. Settings change only while the lane is idle.
+  // A slot at bit q leaves room for one more entry slot while q <= 62 - 2l, an entry slot at q can
+  // grow while q <= 51 - l, and a run slot with its kind bit at k leaves room after it while
+  // k < 51 - l.
   logic [3:0]  level_bits;
+  logic [4:0]  slot_width;
+  logic [5:0]  start_room_last;
+  logic [5:0]  grow_last;
   logic [11:0] value_last;
-  logic [11:0] level_last;
 
   always_ff @(posedge clk) begin
     level_bits <= settings_level_bits;
+    slot_width <= 5'(settings_level_bits) + 5'd1;
+    start_room_last <= 6'd62 - {1'b0, settings_level_bits, 1'b0};
+    grow_last <= 6'd51 - 6'(settings_level_bits);
     value_last <= value_capacity - 12'd1;
-    level_last <= {2'b0, level_capacity} - 12'd1;
   end
 
   // Page state, on the column clock
@@ -168,6 +168,13 @@
   logic [11:0] value_count;
   logic [5:0]  value_words;
   logic [3:0]  level_words;
+  logic [8:0]  runs;
+  logic [4:0]  run_rep;
+  logic [4:0]  run_def;
+  logic [5:0]  kind_position_q;
+  logic [11:0] run_count_q;
+  logic        run_slot_q;
+  logic        run_extendable;
   logic [15:0] page_sequence;
   logic        bank_q;
   logic [1:0]  busy;
@@ -203,10 +210,17 @@
   logic        merge_level;
   logic        value_start;
   logic        level_start;
+  logic        run_open;
+  logic        run_extend;
+  logic        run_grow;
+  logic        run_start;
+  logic        word_start;
   logic [6:0]  value_end;
-  logic [7:0]  level_end;
+  logic [5:0]  start_end;
+  logic [5:0]  grow_end;
+  logic        start_room;
+  logic        grow_room;
   logic        value_complete;
-  logic        level_complete;
   logic [63:0] value_merged;
   logic [63:0] level_merged;
   logic        value_new_side;
@@ -218,11 +232,31 @@
   assign value_start = value_offset_q == 6'd0;
   assign level_start = level_offset_q == 6'd0;
   assign value_end = {1'b0, value_offset_q} + width;
-  assign level_end = {2'b0, level_offset_q} + {4'b0, level_bits};
+  assign start_end = level_offset_q + {1'b0, slot_width};
+  assign grow_end = kind_position_q + 6'd13;
+  assign start_room = level_offset_q <= start_room_last;
+  assign grow_room = kind_position_q < grow_last;
   assign value_complete = merge_value && value_end == 7'd64;
-  assign level_complete = merge_level && (level_end + {4'b0, level_bits}) > 8'd64;
   assign value_merged = value_start ? value_shifted : (value_pack | value_shifted);
-  assign level_merged = level_start ? level_shifted : (level_pack | level_shifted);
+
+  // The pair is compared on the raw levels under this column's own masks, which keeps the settings
+  // mux and the def shift of the lane's slot off the path to page close.
+  logic [4:0] rep_mask;
+  logic [4:0] def_mask;
+  logic       pair_same;
+
+  assign rep_mask = 5'((8'd1 << rep_bits) - 8'd1);
+  assign def_mask = 5'((8'd1 << def_bits) - 8'd1);
+  assign pair_same = ((entry_rep ^ run_rep) & rep_mask) == 5'd0 && ((entry_def ^ run_def) & def_mask) == 5'd0;
+
+  // The first entry of a page always starts a run, so a run never spans a page close. An entry
+  // slot that cannot grow in its word makes the next entry of its pair start a new slot.
+  assign run_open = entries != 12'd0;
+  assign run_extend = merge_level && run_open && run_extendable && pair_same;
+  assign run_grow = run_extend && !run_slot_q;
+  assign run_start = merge_level && !run_extend;
+  assign word_start = run_start && level_start;
+  assign level_merged = run_extend ? level_extended : word_start ? level_shifted : (level_pack | level_shifted);
   // Word k of the page lies in SRAM (k + COLUMN + bank) mod 2, at row k / 2 of the bank's half of the
   // region. The bank term puts a one-word page and the page being read behind it on opposite SRAMs.
   assign value_new_side = value_words[0] ^ 1'(COLUMN % 2) ^ bank_q;
@@ -230,10 +264,17 @@
   assign level_new_address = {bank_q, LEVEL_BASE + {2'b0, level_words}};
 
   // Page close
+  // The level region is full once the open slot lies in its last word with no room behind it
+  logic last_level_word;
+  logic start_closes;
+  logic grow_closes;
   logic close_by_entry;
   logic page_open;
 
-  assign close_by_entry = entry_valid && ((merge_value && value_count == value_last) || (merge_level && entries == level_last) || entries == ENTRY_LIMIT - 12'd1);
+  assign last_level_word = level_words == 4'(LEVEL_REGION);
+  assign start_closes = last_level_word && !start_room;
+  assign grow_closes = last_level_word && !grow_room;
+  assign close_by_entry = entry_valid && ((merge_value && value_count == value_last) || (run_start && start_closes) || (run_grow && grow_closes) || entries == ENTRY_LIMIT - 12'd1);
   assign page_open = entries != 12'd0 || entry_valid;
   assign close = close_by_entry || (flush && page_open);
 
@@ -251,7 +292,9 @@
 
   // Level jobs
   // Only a null gives a partial level word a deadline, because the latency of a present entry is
-  // measured at its value word. Other partial level words wait until they complete or the page closes.
+  // measured at its value word. A word that a run leaves behind is written only if it changed since
+  // its last write, and it keeps its null's deadline or, holding no unwritten null, has none, because
+  // the new word may take the entry's deadline in the same cycle.
   logic       level_keep;
   logic       level_urgent_keep;
   logic [1:0] level_carried_slack;
@@ -259,10 +302,13 @@
   assign level_keep = level_dirty && !level_grant;
   assign level_urgent_keep = level_urgent && !level_grant;
   assign level_carried_slack = level_urgent_keep ? level_slack - 2'd1 : FULL_SLACK;
-  assign level_push = level_complete || (entry_valid && close && (merge_level || level_keep));
+  assign level_spill = word_start && run_open && level_keep;
+  assign level_spill_slack = level_carried_slack;
+  assign level_spill_lazy = !level_urgent_keep;
+  assign level_push = entry_valid && close && (merge_level || level_keep);
   assign level_push_word = merge_level ? level_merged : level_pack;
-  assign level_push_address = (merge_level && level_start) ? level_new_address : level_pack_address;
-  assign level_push_slack = level_carried_slack;
+  assign level_push_address = word_start ? level_new_address : level_pack_address;
+  assign level_push_slack = word_start ? FULL_SLACK : level_carried_slack;
 
   // A word of a page closed by a flush stays in its pack register until it is written. No entry
   // reaches the column meanwhile, because a flush comes with the emit path empty and hold drops
@@ -297,6 +343,10 @@
       level_dirty <= 1'b0;
       level_urgent <= 1'b0;
       level_pending <= 1'b0;
+    end else if (word_start) begin
+      level_dirty <= 1'b1;
+      level_urgent <= entry_null;
+      level_slack <= FULL_SLACK;
     end else if (merge_level) begin
       level_dirty <= 1'b1;
       level_urgent <= level_urgent_keep | entry_null;
@@ -324,9 +374,20 @@
     if (merge_level) begin
       level_pack <= level_merged;
     end
-    if (merge_level && level_start) begin
+    if (word_start) begin
       level_pack_address <= level_new_address;
     end
+    if (run_start) begin
+      run_rep <= entry_rep;
+      run_def <= entry_def;
+      kind_position_q <= level_offset_q + 6'(level_bits);
+      run_count_q <= 12'd1;
+      run_slot_q <= 1'b0;
+      run_extendable <= level_offset_q <= grow_last;
+    end else if (run_extend) begin
+      run_count_q <= level_count;
+      run_slot_q <= 1'b1;
+    end
   end
 
   // Open page counters and headers
@@ -335,12 +396,14 @@
   logic [11:0] records_next;
   logic [5:0]  value_words_next;
   logic [3:0]  level_words_next;
+  logic [8:0]  runs_next;
 
   assign entries_next = entries + 12'(entry_valid);
   assign nulls_next = nulls + 12'(entry_valid && entry_null);
   assign records_next = records + 12'(entry_valid && entry_record);
   assign value_words_next = value_words + 6'(merge_value && value_start);
-  assign level_words_next = level_words + 4'(merge_level && level_start);
+  assign level_words_next = level_words + 4'(word_start);
+  assign runs_next = runs + 9'(run_start);
 
   always_ff @(posedge column_clock) begin
     if (reset) begin
@@ -352,6 +415,7 @@
       value_count <= 12'd0;
       value_words <= 6'd0;
       level_words <= 4'd0;
+      runs <= 9'd0;
       page_sequence <= 16'd0;
       bank_q <= 1'b0;
     end else if (close) begin
@@ -363,6 +427,7 @@
       value_count <= 12'd0;
       value_words <= 6'd0;
       level_words <= 4'd0;
+      runs <= 9'd0;
       page_sequence <= page_sequence + 16'd1;
       bank_q <= !bank_q;
       header_entries[bank_q] <= entries_next;
@@ -370,19 +435,24 @@
       header_records[bank_q] <= records_next;
       header_sequence[bank_q] <= page_sequence;
       header_value_words[bank_q] <= value_words_next;
-      header_level_words[bank_q] <= level_words_next;
+      header_level_words[bank_q] <= level_bits == 4'd0 ? 4'd0 : level_words_next + 4'd1;
+      header_runs[bank_q] <= runs_next;
     end else if (entry_valid) begin
       entries <= entries_next;
       nulls <= nulls_next;
       records <= records_next;
       value_words <= value_words_next;
       level_words <= level_words_next;
+      runs <= runs_next;
       if (merge_value) begin
         value_count <= value_count + 12'd1;
         value_offset_q <= value_complete ? 6'd0 : value_end[5:0];
       end
-      if (merge_level) begin
-        level_offset_q <= level_complete ? 6'd0 : level_end[5:0];
+      // Next slot after the open one, or at bit 0 of the next word
+      if (run_start) begin
+        level_offset_q <= start_room ? start_end : 6'd0;
+      end else if (run_grow) begin
+        level_offset_q <= grow_room ? grow_end : 6'd0;
       end
     end
   end
@@ -445,13 +515,26 @@
   // page in it never closes before the reader is done, because the close rewrites the bank's header.
   localparam int AHEAD = 5;
 
-  logic close_within_four;
-  logic close_within_five;
-  logic reader_ahead;
-  logic reader_ahead_of_next;
+  logic [4:0] level_step;
+  logic [9:0] reach_limit_four;
+  logic [9:0] reach_limit_five;
+  logic [9:0] level_reach;
+  logic       close_within_four;
+  logic       close_within_five;
+  logic       reader_ahead;
+  logic       reader_ahead_of_next;
+
+  // An entry moves the open slot's end by at most 12 bits when an entry slot grows, or 2l + 1 bits
+  // when a new entry slot goes to the next word. The region is full once that end, counted over the
+  // words, passes 639 - l, so the look-ahead of n entries compares the end plus one word with
+  // 704 - l - n x level_step.
+  assign level_step = level_bits > 4'd5 ? 5'(level_bits) * 5'd2 + 5'd1 : 5'd12;
+  assign reach_limit_four = 10'd704 - 10'(level_bits) - 10'(level_step) * 10'd4;
+  assign reach_limit_five = 10'd704 - 10'(level_bits) - 10'(level_step) * 10'd5;
+  assign level_reach = {level_words, kind_position_q} + (run_slot_q ? 10'd13 : 10'd1);
 
-  assign close_within_four = ({1'b0, value_count} + 13'(AHEAD - 1) > {1'b0, value_last}) || (level_bits != 4'd0 && {1'b0, entries} + 13'(AHEAD - 1) > {1'b0, level_last}) || entries >= ENTRY_LIMIT - 12'(AHEAD - 1);
-  assign close_within_five = ({1'b0, value_count} + 13'(AHEAD) > {1'b0, value_last}) || (level_bits != 4'd0 && {1'b0, entries} + 13'(AHEAD) > {1'b0, level_last}) || entries >= ENTRY_LIMIT - 12'(AHEAD);
+  assign close_within_four = ({1'b0, value_count} + 13'(AHEAD - 1) > {1'b0, value_last}) || (level_bits != 4'd0 && level_reach >= reach_limit_four) || entries >= ENTRY_LIMIT - 12'(AHEAD - 1);
+  assign close_within_five = ({1'b0, value_count} + 13'(AHEAD) > {1'b0, value_last}) || (level_bits != 4'd0 && level_reach >= reach_limit_five) || entries >= ENTRY_LIMIT - 12'(AHEAD);
   assign reader_ahead = reader_here && reader_bank == bank_q && (level_bits == 4'd0 || {3'b0, level_words} + 7'(AHEAD) <= {1'b0, reader_level_passed}) && {1'b0, value_words} + 7'(AHEAD) <= {1'b0, reader_value_passed};
   assign reader_ahead_of_next = reader_here && reader_bank == !bank_q && (level_bits == 4'd0 || 6'(AHEAD) <= reader_level_passed) && 6'(AHEAD) <= reader_value_passed;
 
@@ -462,6 +545,9 @@
 
   assign value_offset = value_offset_q;
   assign level_offset = level_offset_q;
+  assign kind_position = kind_position_q;
+  assign run_count = run_count_q;
+  assign run_slot = run_slot_q;
   assign bank = bank_q;
   assign value_due = value_dirty && value_slack == 2'd0;
   assign value_side = value_pack_side;
@@ -477,26 +563,29 @@
   logic [3:0] entry_level_word;
 
   assign entry_value_word = value_start ? value_words : value_words - 6'd1;
-  assign entry_level_word = level_start ? level_words : level_words - 4'd1;
+  assign entry_level_word = word_start ? level_words : level_words - 4'd1;
 
   no_entry_while_pending : assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_valid |-> !pending);
   entry_behind_reader : assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_valid && busy[bank_q] |-> reader_here && reader_bank == bank_q && (!merge_value || entry_value_word < reader_value_passed) && (!merge_level || {2'b0, entry_level_word} < reader_level_passed));
   no_close_over_unread_page : assert property (@(posedge clk) disable iff (reset !== 1'b0) close |-> !busy[bank_q]);
 
-  // Header of a closed page held until the sender has sent it. The closing entry's minimum and
+  // A level word is written only when it changed since its last write
+  level_write_changed : assert property (@(posedge clk) disable iff (reset !== 1'b0) (level_grant || level_spill) |-> level_dirty);
+
+  // Header and run counts of a closed page held until the sender has sent them. The closing entry's minimum and
   // maximum land one edge after the close, so those two are checked from the next cycle on.
   logic [1:0]        header_unsent;
   logic [1:0]        counts_check;
   logic [1:0]        statistics_check;
-  logic [1:0][69:0]  header_counts;
-  logic [1:0][69:0]  counts_before;
+  logic [1:0][70:0]  header_counts;
+  logic [1:0][70:0]  counts_before;
   logic [1:0][127:0] header_statistics;
   logic [1:0][127:0] statistics_before;
 
   always_comb begin
     for (int b = 0; b < 2; b++) begin
       header_unsent[b] = busy[b] && !(reader_here && reader_bank == 1'(b));
-      header_counts[b] = {header_entries[b], header_nulls[b], header_records[b], header_sequence[b], header_value_words[b], header_level_words[b]};
+      header_counts[b] = {header_entries[b], header_nulls[b], header_records[b], header_sequence[b], header_value_words[b], header_level_words[b], header_runs[b]};
       header_statistics[b] = {header_minimum[b], header_maximum[b]};
     end
   end
diff -ruN a/rtl/lane/ncs_lane_reader.sv b/rtl/lane/ncs_lane_reader.sv
--- a/rtl/lane/ncs_lane_reader.sv
+++ b/rtl/lane/ncs_lane_reader.sv
@@ -2,8 +2,8 @@
 // Closed pages enter a queue, same-cycle closes in column order. Two value readers, one per value
 // SRAM, walk that queue ahead of the sender and read the words that live in their SRAM whenever the
 // write port leaves it free, into a buffer of their own. The sender follows them page by page with
-// the header from flops, the level words read from the level SRAM and the value words from the two
-// buffers, and marks the page done in the columns with its last beat.
+// the header and the run-length header from flops, the run words read from the level SRAM and the
+// value words from the two buffers, and marks the page done in the columns with its last beat.
 module ncs_lane_reader
   import ncs_pkg::*;
 (
@@ -21,6 +21,7 @@
   input  logic [COLUMNS-1:0][1:0][15:0] header_sequence,
   input  logic [COLUMNS-1:0][1:0][5:0]  header_value_words,
   input  logic [COLUMNS-1:0][1:0][3:0]  header_level_words,
+  input  logic [COLUMNS-1:0][1:0][8:0]  header_runs,
   input  logic [COLUMNS-1:0][1:0][63:0] header_minimum,
   input  logic [COLUMNS-1:0][1:0][63:0] header_maximum,
 
@@ -223,6 +224,7 @@
   logic [3:0]  send_column;
   logic        send_bank;
   logic [3:0]  send_level_words;
+  logic [3:0]  send_run_words;
   logic [5:0]  send_value_words;
   logic [5:0]  send_level_end;
   logic [5:0]  send_last;
@@ -254,6 +256,9 @@
 
   // Header words of the page being sent
   logic [11:0] page_entries;
+  logic [8:0]  page_runs;
+  logic [4:0]  page_slot_width;
+  logic [63:0] run_header;
   logic [11:0] page_nulls;
   logic [11:0] page_records;
   logic [15:0] page_sequence;
@@ -265,6 +270,7 @@
 
   always_comb begin
     page_entries = '0;
+    page_runs = '0;
     page_nulls = '0;
     page_records = '0;
     page_sequence = '0;
@@ -275,6 +281,7 @@
     for (int c = 0; c < COLUMNS; c++) begin
       if (send_column == 4'(c)) begin
         page_entries = header_entries[c][send_bank];
+        page_runs = header_runs[c][send_bank];
         page_nulls = header_nulls[c][send_bank];
         page_records = header_records[c][send_bank];
         page_sequence = header_sequence[c][send_bank];
@@ -292,11 +299,15 @@
       header_pair[1] = page_maximum;
     end else begin
       header_pair[0] = {page_sequence, 4'd0, page_records, 4'd0, page_nulls, 4'd0, page_entries};
-      header_pair[1] = {8'd0, 8'd1, 10'd0, send_value_words, 12'd0, send_level_words, 2'd0, page_settings, send_column};
+      header_pair[1] = {8'd0, 8'd2, 10'd0, send_value_words, 12'd0, send_level_words, 2'd0, page_settings, send_column};
     end
   end
 
-  // Level words of the page being sent, one read per cycle into a short buffer
+  // Run-length header: slots, entries and entry slot width
+  assign page_slot_width = 5'(page_settings[6:4]) + 5'(page_settings[9:7]) + 5'd1;
+  assign run_header = {27'd0, page_slot_width, 4'd0, page_entries, 7'd0, page_runs};
+
+  // Run words of the page being sent, one read per cycle into a short buffer
   logic        level_returning;
   logic [2:0]  level_count;
   logic [1:0]  level_write;
@@ -304,7 +315,7 @@
   logic [1:0]  level_pop;
   logic [LEVEL_BUFFER-1:0][63:0] level_word;
 
-  assign level_request = send_loaded && level_next < send_level_words && !page_pending && level_count + 3'(level_returning) < 3'(LEVEL_BUFFER);
+  assign level_request = send_loaded && level_next < send_run_words && !page_pending && level_count + 3'(level_returning) < 3'(LEVEL_BUFFER);
   assign level_address = {send_bank, 6'(send_column) * 6'(LEVEL_REGION) + {2'd0, level_next}};
 
   always_ff @(posedge clk) begin
@@ -331,6 +342,8 @@
   logic [5:0] second_index;
   logic       second_present;
   logic       first_level;
+  logic       first_run_header;
+  logic       first_run_word;
   logic       first_value;
   logic       second_level;
   logic       second_value;
@@ -350,12 +363,14 @@
   assign second_index = send_index + 6'd1;
   assign second_present = header_beat || send_index != send_last;
   assign first_level = !header_beat && send_index < send_level_end;
+  assign first_run_header = send_index == 6'd4 && send_level_words != 4'd0;
+  assign first_run_word = first_level && !first_run_header;
   assign first_value = !header_beat && send_index >= send_level_end;
   assign second_level = !header_beat && second_index < send_level_end;
   assign second_value = !header_beat && second_present && second_index >= send_level_end;
   assign first_side = send_index[0] ^ send_level_end[0] ^ send_column[0] ^ send_bank;
   assign second_side = second_index[0] ^ send_level_end[0] ^ send_column[0] ^ send_bank;
-  assign levels_needed = 2'(first_level) + 2'(second_level);
+  assign levels_needed = 2'(first_run_word) + 2'(second_level);
   assign beat_single = !second_present;
   assign beat_last = send_index != 6'd0 && (!second_present || second_index == send_last);
 
@@ -375,7 +390,9 @@
   assign buffer_pop = issue ? sides_needed : 2'b00;
 
   always_comb begin
-    if (first_level) begin
+    if (first_run_header) begin
+      first_word = run_header;
+    end else if (first_level) begin
       first_word = level_word[level_read];
     end else if (first_value) begin
       first_word = buffer_word[first_side][buffer_read[first_side]];
@@ -383,7 +400,7 @@
       first_word = header_pair[0];
     end
     if (second_level) begin
-      second_word = level_word[2'(level_read + 2'(first_level))];
+      second_word = level_word[2'(level_read + 2'(first_run_word))];
     end else if (second_value) begin
       second_word = buffer_word[second_side][buffer_read[second_side]];
     end else if (header_beat) begin
@@ -423,6 +440,7 @@
       send_column <= load_column;
       send_bank <= load_bank;
       send_level_words <= load_level_words;
+      send_run_words <= load_level_words == 4'd0 ? 4'd0 : load_level_words - 4'd1;
       send_value_words <= load_value_words;
     end
 
@@ -478,10 +496,12 @@
     end
   end
 
-  assign read_active = send_loaded && send_index >= 6'd4;
+  // The run-length header is sent from the bank's flops like the header words, so a page counts as
+  // entered only once the beat that carries it has left
+  assign read_active = send_loaded && send_index >= (send_level_words != 4'd0 ? 6'd6 : 6'd4);
   assign read_column = send_column;
   assign read_bank = send_bank;
-  assign read_level_passed = level_next >= send_level_words ? '1 : {2'd0, level_next};
+  assign read_level_passed = level_next >= send_run_words ? '1 : {2'd0, level_next};
   assign read_value_passed = side_passed[0] < side_passed[1] ? side_passed[0] : side_passed[1];
 
   assign idle = send_slot == queue_write && !lp_valid;
diff -ruN a/rtl/lane/ncs_lane_write_port.sv b/rtl/lane/ncs_lane_write_port.sv
--- a/rtl/lane/ncs_lane_write_port.sv
+++ b/rtl/lane/ncs_lane_write_port.sv
@@ -1,12 +1,14 @@
-// Port of one lane memory: the column write mux, a three-deep write queue and the reader's slot.
+// Port of one lane memory: the column write mux, a short write queue and the reader's slot.
 // Every write job carries the slack of its oldest unwritten entry, and a job whose slack is zero is
 // written in that cycle. Two jobs never reach zero together, because each takes its deadline from a
-// different entry and the lane takes at most one entry per cycle. Queued words go next, then words of
-// pages closed by a flush, and the reader gets the cycles left over.
+// different entry and the lane takes at most one entry per cycle. A spilled job holds an older word
+// that a column left behind, and it comes without a deadline when that word holds no unwritten null.
+// Queued words go next, then words of pages closed by a flush, and the reader gets the cycles left.
 module ncs_lane_write_port
   import ncs_pkg::*;
 #(
-  parameter int ADDRESS_WIDTH = 8
+  parameter int ADDRESS_WIDTH = 8,
+  parameter int DEPTH = 3
 ) (
   input  logic                                  clk,
   input  logic                                  reset,
@@ -21,6 +23,11 @@
   input  logic [ADDRESS_WIDTH-1:0]              push_address,
   input  logic [63:0]                           push_word,
   input  logic [1:0]                            push_slack,
+  input  logic                                  spill,
+  input  logic [ADDRESS_WIDTH-1:0]              spill_address,
+  input  logic [63:0]                           spill_word,
+  input  logic [1:0]                            spill_slack,
+  input  logic                                  spill_lazy,
 
   input  logic                                  read_request,
   input  logic [ADDRESS_WIDTH-1:0]              read_address,
@@ -33,9 +40,8 @@
   output logic [63:0]                           sram_data
 );
 
-  localparam int DEPTH = 3;
-
   logic [DEPTH-1:0]                    slot_valid;
+  logic [DEPTH-1:0]                    slot_lazy;
   logic [DEPTH-1:0][1:0]               slot_slack;
   logic [DEPTH-1:0][ADDRESS_WIDTH-1:0] slot_address;
   logic [DEPTH-1:0][63:0]              slot_word;
@@ -43,10 +49,12 @@
   logic [DEPTH-1:0]                    slot_grant;
   logic [DEPTH-1:0]                    slot_free;
   logic [DEPTH-1:0]                    slot_push;
+  logic [DEPTH-1:0]                    slot_spill;
+  logic [DEPTH-1:0]                    spill_free;
 
   always_comb begin
     for (int j = 0; j < DEPTH; j++) begin
-      slot_due[j] = slot_valid[j] && slot_slack[j] == 2'd0;
+      slot_due[j] = slot_valid[j] && !slot_lazy[j] && slot_slack[j] == 2'd0;
     end
   end
 
@@ -91,20 +99,29 @@
   assign sram_data = write_word;
 
   // Write queue
+  // A spill takes the lowest free slot and a push the next one
   assign slot_free = ~slot_valid | slot_grant;
-  assign slot_push = push ? (slot_free & (~slot_free + 1'b1)) : '0;
+  assign slot_spill = spill ? (slot_free & (~slot_free + 1'b1)) : '0;
+  assign spill_free = slot_free & ~slot_spill;
+  assign slot_push = push ? (spill_free & (~spill_free + 1'b1)) : '0;
   assign queue_empty = slot_valid == '0;
 
   always_ff @(posedge clk) begin
     for (int j = 0; j < DEPTH; j++) begin
       if (reset) begin
         slot_valid[j] <= 1'b0;
-      end else if (slot_push[j]) begin
+      end else if (slot_push[j] || slot_spill[j]) begin
         slot_valid[j] <= 1'b1;
       end else if (slot_grant[j]) begin
         slot_valid[j] <= 1'b0;
       end
-      if (slot_push[j]) begin
+      if (slot_spill[j]) begin
+        slot_lazy[j] <= spill_lazy;
+        slot_slack[j] <= spill_slack;
+        slot_address[j] <= spill_address;
+        slot_word[j] <= spill_word;
+      end else if (slot_push[j]) begin
+        slot_lazy[j] <= 1'b0;
         slot_slack[j] <= push_slack;
         slot_address[j] <= push_address;
         slot_word[j] <= push_word;
@@ -117,6 +134,6 @@
   // Latency bound: every job is written by the cycle its slack runs out
   one_job_due : assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones({pack_due, slot_due}) <= 1);
   no_missed_deadline : assert property (@(posedge clk) disable iff (reset !== 1'b0) (pack_due & ~pack_grant) == '0 && (slot_due & ~slot_grant) == '0);
-  no_queue_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !push || slot_free != '0);
+  no_queue_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones(slot_free) >= $countones({push, spill}));
 
 endmodule
