// Page reader: sends closed pages in close order as 64-bit words on the page port.
// Each cycle with a close pushes one event holding the mask of the columns that closed in it, and the
// columns of an event are read in ascending order. A page goes out as four header words from the
// column's header registers, then its level and value words, each read in a cycle that the write
// ports leave free. Words pass through a four-word buffer, and a word is started only while the buffer
// has room for it and every word still in flight.
module ncs_lane_reader
  import ncs_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [COLUMNS-1:0]          close,
  input  logic [COLUMNS-1:0]          close_bank,
  input  logic [COLUMNS-1:0]          pending,
  input  logic [COLUMNS-1:0][9:0]     settings,

  input  logic [COLUMNS-1:0][1:0][11:0] header_entries,
  input  logic [COLUMNS-1:0][1:0][11:0] header_nulls,
  input  logic [COLUMNS-1:0][1:0][11:0] header_records,
  input  logic [COLUMNS-1:0][1:0][15:0] header_sequence,
  input  logic [COLUMNS-1:0][1:0][5:0]  header_value_words,
  input  logic [COLUMNS-1:0][1:0][3:0]  header_level_words,
  input  logic [COLUMNS-1:0][1:0][63:0] header_minimum,
  input  logic [COLUMNS-1:0][1:0][63:0] header_maximum,

  output logic                        value_request,
  output logic                        value_bank,
  output logic [7:0]                  value_address,
  input  logic                        value_grant,
  output logic                        level_request,
  output logic [6:0]                  level_address,
  input  logic                        level_grant,
  input  logic [1:0][63:0]            value_data,
  input  logic [63:0]                 level_data,

  output logic [COLUMNS-1:0]          page_done,
  output logic                        page_done_bank,

  output logic                        read_active,
  output logic [3:0]                  read_column,
  output logic                        read_bank,
  output logic [5:0]                  read_level_passed,
  output logic [5:0]                  read_value_passed,

  input  logic                        lp_ready,
  output logic                        lp_valid,
  output logic [63:0]                 lp_data,
  output logic                        lp_first,
  output logic                        lp_last,
  output logic [3:0]                  lp_col,
  output logic                        idle
);

  localparam int VALUE_REGION = 256 / COLUMNS;
  localparam int LEVEL_REGION = 64 / COLUMNS;
  localparam int EVENTS = 2 * COLUMNS;
  localparam int EVENT_POINTER = $clog2(EVENTS);
  localparam int BUFFER = 4;

  // Close events
  // A column holds at most two closed pages, so 2 x COLUMNS events can never overflow.
  logic [EVENTS-1:0][COLUMNS-1:0] event_mask;
  logic [EVENTS-1:0][COLUMNS-1:0] event_bank;
  logic [EVENT_POINTER-1:0]       event_write;
  logic [EVENT_POINTER-1:0]       event_read;
  logic [EVENT_POINTER:0]         event_count;
  logic [COLUMNS-1:0]             event_served;
  logic [COLUMNS-1:0]             head_remaining;
  logic [COLUMNS-1:0]             head_pick;
  logic [COLUMNS-1:0]             head_mask;
  logic [COLUMNS-1:0]             head_bank;
  logic                           event_push;
  logic                           event_pop;
  logic                           start;

  assign event_push = close != '0;
  // Pointer values past the last event never occur; reading them as zero
  // keeps the array access in range for synthesis and equivalence checking.
  assign head_mask = (event_read < EVENT_POINTER'(EVENTS)) ? event_mask[event_read] : '0;
  assign head_bank = (event_read < EVENT_POINTER'(EVENTS)) ? event_bank[event_read] : '0;
  assign head_remaining = head_mask & ~event_served;
  assign head_pick = head_remaining & (~head_remaining + 1'b1);

  // Page being read
  logic       page_active;
  logic [3:0] page_column;
  logic       page_bank;
  logic [5:0] page_index;

  assign start = !page_active && event_count != '0;
  assign event_pop = start && head_remaining == head_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write <= '0;
      event_read <= '0;
      event_count <= '0;
      event_served <= '0;
    end else begin
      if (event_push) begin
        event_write <= (event_write == EVENT_POINTER'(EVENTS - 1)) ? '0 : event_write + 1'b1;
      end
      if (event_pop) begin
        event_read <= (event_read == EVENT_POINTER'(EVENTS - 1)) ? '0 : event_read + 1'b1;
        event_served <= '0;
      end else if (start) begin
        event_served <= event_served | head_pick;
      end
      event_count <= event_count + (EVENT_POINTER + 1)'(event_push) - (EVENT_POINTER + 1)'(event_pop);
    end
    if (event_push) begin
      event_mask[event_write] <= close;
      event_bank[event_write] <= close_bank;
    end
  end

  // Selected page
  logic [3:0]  pick_column;
  logic [11:0] page_entries;
  logic [11:0] page_nulls;
  logic [11:0] page_records;
  logic [15:0] page_sequence;
  logic [5:0]  page_value_words;
  logic [3:0]  page_level_words;
  logic [63:0] page_minimum;
  logic [63:0] page_maximum;
  logic [9:0]  page_settings;
  logic        page_pending;

  always_comb begin
    pick_column = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (head_pick[c]) begin
        pick_column = 4'(c);
      end
    end
  end

  always_comb begin
    page_entries = '0;
    page_nulls = '0;
    page_records = '0;
    page_sequence = '0;
    page_value_words = '0;
    page_level_words = '0;
    page_minimum = '0;
    page_maximum = '0;
    page_settings = '0;
    page_pending = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (page_column == 4'(c)) begin
        page_entries = header_entries[c][page_bank];
        page_nulls = header_nulls[c][page_bank];
        page_records = header_records[c][page_bank];
        page_sequence = header_sequence[c][page_bank];
        page_value_words = header_value_words[c][page_bank];
        page_level_words = header_level_words[c][page_bank];
        page_minimum = header_minimum[c][page_bank];
        page_maximum = header_maximum[c][page_bank];
        page_settings = settings[c];
        page_pending = pending[c];
      end
    end
  end

  // Word issue
  logic [5:0]  level_end;
  logic [5:0]  last_index;
  logic [5:0]  level_index;
  logic [5:0]  value_index;
  logic        word_header;
  logic        word_level;
  logic        word_last;
  logic        issue;
  logic        credit;
  logic [63:0] header_word;
  logic [2:0]  buffer_count;
  logic        stage_valid;

  assign level_end = 6'd4 + {2'b0, page_level_words};
  assign last_index = level_end + page_value_words - 6'd1;
  assign level_index = page_index - 6'd4;
  assign value_index = page_index - level_end;
  assign word_header = page_index < 6'd4;
  assign word_level = !word_header && page_index < level_end;
  assign word_last = page_index == last_index;
  assign credit = {1'b0, buffer_count} + 4'(stage_valid) < 4'(BUFFER);

  // Reads wait while the column still holds an unwritten word of a flushed page
  assign level_request = page_active && credit && word_level && !page_pending;
  assign value_request = page_active && credit && !word_header && !word_level && !page_pending;
  assign level_address = {page_bank, 6'(page_column) * 6'(LEVEL_REGION) + level_index};
  assign value_address = 8'(page_column) * 8'(VALUE_REGION) + {2'b0, value_index};
  assign value_bank = page_bank;
  assign issue = page_active && credit && (word_header || (level_request && level_grant) || (value_request && value_grant));

  always_comb begin
    case (page_index[1:0])
      2'd0: header_word = {page_sequence, 4'd0, page_records, 4'd0, page_nulls, 4'd0, page_entries};
      2'd1: header_word = {8'd0, 8'd1, 10'd0, page_value_words, 12'd0, page_level_words, 2'd0, page_settings, page_column};
      2'd2: header_word = page_minimum;
      default: header_word = page_maximum;
    endcase
  end

  always_comb begin
    page_done = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      page_done[c] = issue && word_last && page_column == 4'(c);
    end
  end

  assign page_done_bank = page_bank;

  // Words of the page already read, for the column that refills its bank behind the reader
  assign read_active = page_active;
  assign read_column = page_column;
  assign read_bank = page_bank;
  assign read_level_passed = word_header ? 6'd0 : (word_level ? level_index : '1);
  assign read_value_passed = (word_header || word_level) ? 6'd0 : value_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_active <= 1'b0;
      page_index <= '0;
    end else if (start) begin
      page_active <= 1'b1;
      page_index <= '0;
    end else if (issue) begin
      page_active <= !word_last;
      page_index <= page_index + 6'd1;
    end
    if (start) begin
      page_column <= pick_column;
      page_bank <= (head_pick & head_bank) != '0;
    end
  end

  // Read stage: memory data is valid in the cycle after the read
  localparam logic [1:0] SOURCE_HEADER = 2'd0;
  localparam logic [1:0] SOURCE_LEVEL = 2'd1;
  localparam logic [1:0] SOURCE_VALUE0 = 2'd2;
  localparam logic [1:0] SOURCE_VALUE1 = 2'd3;

  logic [1:0]  stage_source;
  logic [63:0] stage_header;
  logic        stage_first;
  logic        stage_last;
  logic [3:0]  stage_column;
  logic [63:0] stage_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
    if (issue) begin
      stage_source <= word_header ? SOURCE_HEADER : (word_level ? SOURCE_LEVEL : {1'b1, page_bank});
      stage_header <= header_word;
      stage_first <= page_index == 6'd0;
      stage_last <= word_last;
      stage_column <= page_column;
    end
  end

  always_comb begin
    case (stage_source)
      SOURCE_HEADER: stage_word = stage_header;
      SOURCE_LEVEL: stage_word = level_data;
      SOURCE_VALUE0: stage_word = value_data[0];
      SOURCE_VALUE1: stage_word = value_data[1];
      default: stage_word = '0;
    endcase
  end

  // Word buffer and page port
  logic [BUFFER-1:0][63:0] buffer_word;
  logic [BUFFER-1:0]       buffer_first;
  logic [BUFFER-1:0]       buffer_last;
  logic [BUFFER-1:0][3:0]  buffer_column;
  logic [1:0]              buffer_write;
  logic [1:0]              buffer_read;
  logic                    buffer_pop;
  logic                    ready_q;

  assign buffer_pop = ready_q && buffer_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      lp_valid <= 1'b0;
      lp_data <= '0;
      lp_first <= 1'b0;
      lp_last <= 1'b0;
      lp_col <= '0;
    end else begin
      ready_q <= lp_ready;
      if (stage_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(stage_valid) - 3'(buffer_pop);
      lp_valid <= buffer_pop;
      if (buffer_pop) begin
        lp_data <= buffer_word[buffer_read];
        lp_first <= buffer_first[buffer_read];
        lp_last <= buffer_last[buffer_read];
        lp_col <= buffer_column[buffer_read];
      end
    end
    if (stage_valid) begin
      buffer_word[buffer_write] <= stage_word;
      buffer_first[buffer_write] <= stage_first;
      buffer_last[buffer_write] <= stage_last;
      buffer_column[buffer_write] <= stage_column;
    end
  end

  assign idle = !page_active && event_count == '0 && !stage_valid && buffer_count == 3'd0 && !lp_valid;

  no_event_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !event_push || event_count != (EVENT_POINTER + 1)'(EVENTS) || event_pop);

endmodule
