// One lane column: value and level packing, the open page's counters and the headers of both banks.
// An entry is merged into the column's value and level pack registers at the pack edge. A word that
// completes, or the last word of a page closed by an entry, leaves as a job for its memory's write
// queue, while a partial word stays here and is written in place once its oldest unwritten entry has
// no slack left. Headers and statistics are kept per bank, so a closed page waits for the reader while
// the next page fills the other bank. Value words of a page alternate between the two value SRAMs, and
// the two banks start on opposite SRAMs, so the reader can take one SRAM while the column writes the
// other. The page after that may start in the bank that is still being read, as long as it writes
// only words that the reader has passed.
module ncs_lane_column
  import ncs_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [9:0]            settings,

  input  logic                  entry_valid,
  input  logic                  entry_null,
  input  logic                  entry_record,
  input  logic [63:0]           value_shifted,
  input  logic [63:0]           level_shifted,
  input  logic                  flush,

  input  logic                  stats_valid,
  input  logic                  stats_bank,
  input  logic [63:0]           stats_value,

  input  logic                  value_grant,
  input  logic                  level_grant,
  input  logic                  page_done,
  input  logic                  page_done_bank,

  input  logic                  reader_here,
  input  logic                  reader_bank,
  input  logic [5:0]            reader_level_passed,
  input  logic [5:0]            reader_value_passed,

  output logic [5:0]            value_offset,
  output logic [5:0]            level_offset,
  output logic                  bank,

  output logic                  value_due,
  output logic                  value_side,
  output logic [7:0]            value_address,
  output logic [63:0]           value_word,
  output logic                  level_due,
  output logic                  level_closed,
  output logic [6:0]            level_address,
  output logic [63:0]           level_word,

  output logic                  value_push,
  output logic                  value_push_side,
  output logic [7:0]            value_push_address,
  output logic [63:0]           value_push_word,
  output logic [1:0]            value_push_slack,
  output logic                  level_push,
  output logic [6:0]            level_push_address,
  output logic [63:0]           level_push_word,
  output logic [1:0]            level_push_slack,

  output logic                  close,
  output logic                  hold,
  output logic                  flush_blocked,
  output logic                  pending,
  output logic                  active,

  output logic [1:0][11:0]      header_entries,
  output logic [1:0][11:0]      header_nulls,
  output logic [1:0][11:0]      header_records,
  output logic [1:0][15:0]      header_sequence,
  output logic [1:0][5:0]       header_value_words,
  output logic [1:0][3:0]       header_level_words,
  output logic [1:0][63:0]      header_minimum,
  output logic [1:0][63:0]      header_maximum
);

  localparam int VALUE_REGION = 256 / COLUMNS;
  localparam int BANK_ROWS = VALUE_REGION / 2;
  localparam int LEVEL_REGION = 64 / COLUMNS;
  localparam logic [7:0] VALUE_BASE = 8'(COLUMN * VALUE_REGION);
  localparam logic [5:0] LEVEL_BASE = 6'(COLUMN * LEVEL_REGION);
  localparam logic [11:0] ENTRY_LIMIT = 12'd4095;
  localparam logic [1:0] FULL_SLACK = 2'd2;

  // Settings decode
  logic [2:0]  width_code;
  logic        value_signed;
  logic [2:0]  rep_bits;
  logic [2:0]  def_bits;
  logic [3:0]  settings_level_bits;
  logic [6:0]  width;
  logic [11:0] value_capacity;
  logic [9:0]  level_capacity;

  assign width_code = settings[2:0];
  assign value_signed = settings[3];
  assign rep_bits = settings[6:4];
  assign def_bits = settings[9:7];
  assign settings_level_bits = {1'b0, rep_bits} + {1'b0, def_bits};

  always_comb begin
    case (width_code)
      WIDTH_1: begin
        width = 7'd1;
        value_capacity = 12'(VALUE_REGION * 64);
      end
      WIDTH_8: begin
        width = 7'd8;
        value_capacity = 12'(VALUE_REGION * 8);
      end
      WIDTH_16: begin
        width = 7'd16;
        value_capacity = 12'(VALUE_REGION * 4);
      end
      WIDTH_32: begin
        width = 7'd32;
        value_capacity = 12'(VALUE_REGION * 2);
      end
      default: begin
        width = 7'd64;
        value_capacity = 12'(VALUE_REGION);
      end
    endcase
  end

  // Whole level entries per page
  always_comb begin
    case (settings_level_bits)
      4'd0: level_capacity = 10'd0;
      4'd1: level_capacity = 10'(LEVEL_REGION * 64);
      4'd2: level_capacity = 10'(LEVEL_REGION * 32);
      4'd3: level_capacity = 10'(LEVEL_REGION * 21);
      4'd4: level_capacity = 10'(LEVEL_REGION * 16);
      4'd5: level_capacity = 10'(LEVEL_REGION * 12);
      4'd6: level_capacity = 10'(LEVEL_REGION * 10);
      4'd7: level_capacity = 10'(LEVEL_REGION * 9);
      4'd8: level_capacity = 10'(LEVEL_REGION * 8);
      4'd9: level_capacity = 10'(LEVEL_REGION * 7);
      4'd10: level_capacity = 10'(LEVEL_REGION * 6);
      4'd11: level_capacity = 10'(LEVEL_REGION * 5);
      4'd12: level_capacity = 10'(LEVEL_REGION * 5);
      default: level_capacity = 10'(LEVEL_REGION * 4);
    endcase
  end

  // Page limits, registered off the entry path. Settings change only while the lane is idle.
  logic [3:0]  level_bits;
  logic [11:0] value_last;
  logic [11:0] level_last;

  always_ff @(posedge clk) begin
    level_bits <= settings_level_bits;
    value_last <= value_capacity - 12'd1;
    level_last <= {2'b0, level_capacity} - 12'd1;
  end

  // Page state, on the column clock
  logic        column_clock;
  logic        clock_enable;
  logic [5:0]  value_offset_q;
  logic [5:0]  level_offset_q;
  logic [11:0] entries;
  logic [11:0] nulls;
  logic [11:0] records;
  logic [11:0] value_count;
  logic [5:0]  value_words;
  logic [3:0]  level_words;
  logic [15:0] page_sequence;
  logic        bank_q;
  logic [1:0]  busy;
  logic [1:0]  has_value;
  logic [1:0][63:0] minimum;
  logic [1:0][63:0] maximum;
  logic [63:0] value_pack;
  logic [7:0]  value_pack_address;
  logic        value_pack_side;
  logic [63:0] level_pack;
  logic [6:0]  level_pack_address;

  // Pack control, on the free clock because grants and slack change it every cycle
  logic        value_dirty;
  logic        value_pending;
  logic [1:0]  value_slack;
  logic        level_dirty;
  logic        level_urgent;
  logic        level_pending;
  logic [1:0]  level_slack;

  assign clock_enable = reset | entry_valid | flush | stats_valid | page_done;

  ncs_clock_gate u_clock_gate (
    .clk    (clk),
    .enable (clock_enable),
    .scan_en(scan_en),
    .gclk   (column_clock)
  );

  // Merge of the entry
  logic        merge_value;
  logic        merge_level;
  logic        value_start;
  logic        level_start;
  logic [6:0]  value_end;
  logic [7:0]  level_end;
  logic        value_complete;
  logic        level_complete;
  logic [63:0] value_merged;
  logic [63:0] level_merged;
  logic        value_new_side;
  logic [7:0]  value_new_address;
  logic [6:0]  level_new_address;

  assign merge_value = entry_valid && !entry_null;
  assign merge_level = entry_valid && level_bits != 4'd0;
  assign value_start = value_offset_q == 6'd0;
  assign level_start = level_offset_q == 6'd0;
  assign value_end = {1'b0, value_offset_q} + width;
  assign level_end = {2'b0, level_offset_q} + {4'b0, level_bits};
  assign value_complete = merge_value && value_end == 7'd64;
  assign level_complete = merge_level && (level_end + {4'b0, level_bits}) > 8'd64;
  assign value_merged = value_start ? value_shifted : (value_pack | value_shifted);
  assign level_merged = level_start ? level_shifted : (level_pack | level_shifted);
  // Word k of the page lies in SRAM (k + COLUMN + bank) mod 2, at row k / 2 of the bank's half of the
  // region. The bank term puts a one-word page and the page being read behind it on opposite SRAMs.
  assign value_new_side = value_words[0] ^ 1'(COLUMN % 2) ^ bank_q;
  assign value_new_address = VALUE_BASE + (bank_q ? 8'(BANK_ROWS) : 8'd0) + {3'b0, value_words[5:1]};
  assign level_new_address = {bank_q, LEVEL_BASE + {2'b0, level_words}};

  // Page close
  logic close_by_entry;
  logic page_open;

  assign close_by_entry = entry_valid && ((merge_value && value_count == value_last) || (merge_level && entries == level_last) || entries == ENTRY_LIMIT - 12'd1);
  assign page_open = entries != 12'd0 || entry_valid;
  assign close = close_by_entry || (flush && page_open);

  // Value jobs
  logic       value_keep;
  logic [1:0] value_carried_slack;

  assign value_keep = value_dirty && !value_grant;
  assign value_carried_slack = value_keep ? value_slack - 2'd1 : FULL_SLACK;
  assign value_push = value_complete || (entry_valid && close && (merge_value || value_keep));
  assign value_push_word = merge_value ? value_merged : value_pack;
  assign value_push_address = (merge_value && value_start) ? value_new_address : value_pack_address;
  assign value_push_side = (merge_value && value_start) ? value_new_side : value_pack_side;
  assign value_push_slack = value_carried_slack;

  // Level jobs
  // Only a null gives a partial level word a deadline, because the latency of a present entry is
  // measured at its value word. Other partial level words wait until they complete or the page closes.
  logic       level_keep;
  logic       level_urgent_keep;
  logic [1:0] level_carried_slack;

  assign level_keep = level_dirty && !level_grant;
  assign level_urgent_keep = level_urgent && !level_grant;
  assign level_carried_slack = level_urgent_keep ? level_slack - 2'd1 : FULL_SLACK;
  assign level_push = level_complete || (entry_valid && close && (merge_level || level_keep));
  assign level_push_word = merge_level ? level_merged : level_pack;
  assign level_push_address = (merge_level && level_start) ? level_new_address : level_pack_address;
  assign level_push_slack = level_carried_slack;

  // A word of a page closed by a flush stays in its pack register until it is written. No entry
  // reaches the column meanwhile, because a flush comes with the emit path empty and hold drops
  // em_ready at the next edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      value_dirty <= 1'b0;
      value_pending <= 1'b0;
      value_slack <= FULL_SLACK;
    end else if (value_push) begin
      value_dirty <= 1'b0;
      value_pending <= 1'b0;
    end else if (merge_value) begin
      value_dirty <= 1'b1;
      value_slack <= value_carried_slack;
    end else if (value_keep) begin
      value_slack <= value_carried_slack;
      value_pending <= value_pending | flush;
    end else begin
      value_dirty <= 1'b0;
      value_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level_dirty <= 1'b0;
      level_urgent <= 1'b0;
      level_pending <= 1'b0;
      level_slack <= FULL_SLACK;
    end else if (level_push) begin
      level_dirty <= 1'b0;
      level_urgent <= 1'b0;
      level_pending <= 1'b0;
    end else if (merge_level) begin
      level_dirty <= 1'b1;
      level_urgent <= level_urgent_keep | entry_null;
      level_slack <= level_carried_slack;
    end else if (level_keep) begin
      level_urgent <= level_urgent_keep;
      level_slack <= level_carried_slack;
      level_pending <= level_pending | flush;
    end else begin
      level_dirty <= 1'b0;
      level_urgent <= 1'b0;
      level_pending <= 1'b0;
    end
  end

  // Pack registers
  always_ff @(posedge column_clock) begin
    if (merge_value) begin
      value_pack <= value_merged;
    end
    if (merge_value && value_start) begin
      value_pack_address <= value_new_address;
      value_pack_side <= value_new_side;
    end
    if (merge_level) begin
      level_pack <= level_merged;
    end
    if (merge_level && level_start) begin
      level_pack_address <= level_new_address;
    end
  end

  // Open page counters and headers
  logic [11:0] entries_next;
  logic [11:0] nulls_next;
  logic [11:0] records_next;
  logic [5:0]  value_words_next;
  logic [3:0]  level_words_next;

  assign entries_next = entries + 12'(entry_valid);
  assign nulls_next = nulls + 12'(entry_valid && entry_null);
  assign records_next = records + 12'(entry_valid && entry_record);
  assign value_words_next = value_words + 6'(merge_value && value_start);
  assign level_words_next = level_words + 4'(merge_level && level_start);

  always_ff @(posedge column_clock) begin
    if (reset) begin
      value_offset_q <= 6'd0;
      level_offset_q <= 6'd0;
      entries <= 12'd0;
      nulls <= 12'd0;
      records <= 12'd0;
      value_count <= 12'd0;
      value_words <= 6'd0;
      level_words <= 4'd0;
      page_sequence <= 16'd0;
      bank_q <= 1'b0;
    end else if (close) begin
      value_offset_q <= 6'd0;
      level_offset_q <= 6'd0;
      entries <= 12'd0;
      nulls <= 12'd0;
      records <= 12'd0;
      value_count <= 12'd0;
      value_words <= 6'd0;
      level_words <= 4'd0;
      page_sequence <= page_sequence + 16'd1;
      bank_q <= !bank_q;
      header_entries[bank_q] <= entries_next;
      header_nulls[bank_q] <= nulls_next;
      header_records[bank_q] <= records_next;
      header_sequence[bank_q] <= page_sequence;
      header_value_words[bank_q] <= value_words_next;
      header_level_words[bank_q] <= level_words_next;
    end else if (entry_valid) begin
      entries <= entries_next;
      nulls <= nulls_next;
      records <= records_next;
      value_words <= value_words_next;
      level_words <= level_words_next;
      if (merge_value) begin
        value_count <= value_count + 12'd1;
        value_offset_q <= value_complete ? 6'd0 : value_end[5:0];
      end
      if (merge_level) begin
        level_offset_q <= level_complete ? 6'd0 : level_end[5:0];
      end
    end
  end

  // A bank is busy from its page's close until the reader has issued the page's last word
  always_ff @(posedge column_clock) begin
    if (reset) begin
      busy <= 2'b00;
    end else begin
      if (page_done) begin
        busy[page_done_bank] <= 1'b0;
      end
      if (close) begin
        busy[bank_q] <= 1'b1;
      end
    end
  end

  // Minimum and maximum
  logic [63:0] stats_minimum;
  logic [63:0] stats_maximum;
  logic        stats_below;
  logic        stats_above;

  assign stats_minimum = minimum[stats_bank];
  assign stats_maximum = maximum[stats_bank];
  assign stats_below = $signed({value_signed & stats_value[63], stats_value}) < $signed({value_signed & stats_minimum[63], stats_minimum});
  assign stats_above = $signed({value_signed & stats_value[63], stats_value}) > $signed({value_signed & stats_maximum[63], stats_maximum});

  // The first entry of a page clears its bank's flag. By then the reader has sent the previous page's
  // header from that bank, even when the page refills the bank behind the reader.
  always_ff @(posedge column_clock) begin
    if (reset) begin
      has_value <= 2'b00;
    end else begin
      if (entry_valid && entries == 12'd0) begin
        has_value[bank_q] <= 1'b0;
      end
      if (stats_valid) begin
        has_value[stats_bank] <= 1'b1;
      end
    end
    if (stats_valid && (!has_value[stats_bank] || stats_below)) begin
      minimum[stats_bank] <= stats_value;
    end
    if (stats_valid && (!has_value[stats_bank] || stats_above)) begin
      maximum[stats_bank] <= stats_value;
    end
  end

  assign header_minimum[0] = has_value[0] ? minimum[0] : 64'd0;
  assign header_minimum[1] = has_value[1] ? minimum[1] : 64'd0;
  assign header_maximum[0] = has_value[0] ? maximum[0] : 64'd0;
  assign header_maximum[1] = has_value[1] ? maximum[1] : 64'd0;

  // Input hold
  // Once hold is seen low, the entry in the input register and four more can still reach the column,
  // so every rule below looks five entries ahead. A bank whose previous page is still being read takes
  // entries only while those five could write nothing but words that the reader has passed, and the
  // page in it never closes before the reader is done, because the close rewrites the bank's header.
  localparam int AHEAD = 5;

  logic close_within_four;
  logic close_within_five;
  logic reader_ahead;
  logic reader_ahead_of_next;

  assign close_within_four = ({1'b0, value_count} + 13'(AHEAD - 1) > {1'b0, value_last}) || (level_bits != 4'd0 && {1'b0, entries} + 13'(AHEAD - 1) > {1'b0, level_last}) || entries >= ENTRY_LIMIT - 12'(AHEAD - 1);
  assign close_within_five = ({1'b0, value_count} + 13'(AHEAD) > {1'b0, value_last}) || (level_bits != 4'd0 && {1'b0, entries} + 13'(AHEAD) > {1'b0, level_last}) || entries >= ENTRY_LIMIT - 12'(AHEAD);
  assign reader_ahead = reader_here && reader_bank == bank_q && (level_bits == 4'd0 || {3'b0, level_words} + 7'(AHEAD) <= {1'b0, reader_level_passed}) && {1'b0, value_words} + 7'(AHEAD) <= {1'b0, reader_value_passed};
  assign reader_ahead_of_next = reader_here && reader_bank == !bank_q && (level_bits == 4'd0 || 6'(AHEAD) <= reader_level_passed) && 6'(AHEAD) <= reader_value_passed;

  assign pending = value_pending || level_pending;
  assign hold = pending || (busy[bank_q] && (close_within_five || !reader_ahead)) || (close_within_four && busy[!bank_q] && !reader_ahead_of_next);
  assign flush_blocked = entries != 12'd0 && busy[bank_q];
  assign active = entries != 12'd0 || value_dirty || level_dirty || pending || busy != 2'b00;

  assign value_offset = value_offset_q;
  assign level_offset = level_offset_q;
  assign bank = bank_q;
  assign value_due = value_dirty && value_slack == 2'd0;
  assign value_side = value_pack_side;
  assign value_address = value_pack_address;
  assign value_word = value_pack;
  assign level_due = level_urgent && level_slack == 2'd0;
  assign level_closed = level_pending;
  assign level_address = level_pack_address;
  assign level_word = level_pack;

  // Entries and closes against the reader
  logic [5:0] entry_value_word;
  logic [3:0] entry_level_word;

  assign entry_value_word = value_start ? value_words : value_words - 6'd1;
  assign entry_level_word = level_start ? level_words : level_words - 4'd1;

  no_entry_while_pending : assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_valid |-> !pending);
  entry_behind_reader : assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_valid && busy[bank_q] |-> reader_here && reader_bank == bank_q && (!merge_value || entry_value_word < reader_value_passed) && (!merge_level || {2'b0, entry_level_word} < reader_level_passed));
  no_close_over_unread_page : assert property (@(posedge clk) disable iff (reset !== 1'b0) close |-> !busy[bank_q]);

  // Header of a closed page held until the sender has sent it. The closing entry's minimum and
  // maximum land one edge after the close, so those two are checked from the next cycle on.
  logic [1:0]        header_unsent;
  logic [1:0]        counts_check;
  logic [1:0]        statistics_check;
  logic [1:0][69:0]  header_counts;
  logic [1:0][69:0]  counts_before;
  logic [1:0][127:0] header_statistics;
  logic [1:0][127:0] statistics_before;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      header_unsent[b] = busy[b] && !(reader_here && reader_bank == 1'(b));
      header_counts[b] = {header_entries[b], header_nulls[b], header_records[b], header_sequence[b], header_value_words[b], header_level_words[b]};
      header_statistics[b] = {header_minimum[b], header_maximum[b]};
    end
  end

  always_ff @(posedge clk) begin
    counts_check <= header_unsent;
    statistics_check <= header_unsent & counts_check;
    counts_before <= header_counts;
    statistics_before <= header_statistics;
  end

  for (genvar b = 0; b < 2; b++) begin : g_header_held
    header_counts_held : assert property (@(posedge clk) disable iff (reset !== 1'b0) counts_check[b] |-> header_counts[b] == counts_before[b]);
    header_statistics_held : assert property (@(posedge clk) disable iff (reset !== 1'b0) statistics_check[b] |-> header_statistics[b] == statistics_before[b]);
  end

endmodule
