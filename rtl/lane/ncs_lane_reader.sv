// Page reader: sends closed pages in close order as word pairs on the 128-bit page port.
// Closed pages enter a queue, same-cycle closes in column order. Two value readers, one per value
// SRAM, walk that queue ahead of the sender and read the words that live in their SRAM whenever the
// write port leaves it free, into a buffer of their own. The sender follows them page by page with
// the header from flops, the level words read from the level SRAM and the value words from the two
// buffers, and marks the page done in the columns with its last beat.
module ncs_lane_reader
  import ncs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic [COLUMNS-1:0]            close,
  input  logic [COLUMNS-1:0]            close_bank,
  input  logic [COLUMNS-1:0]            pending,
  input  logic [COLUMNS-1:0][9:0]       settings,

  input  logic [COLUMNS-1:0][1:0][11:0] header_entries,
  input  logic [COLUMNS-1:0][1:0][11:0] header_nulls,
  input  logic [COLUMNS-1:0][1:0][11:0] header_records,
  input  logic [COLUMNS-1:0][1:0][15:0] header_sequence,
  input  logic [COLUMNS-1:0][1:0][5:0]  header_value_words,
  input  logic [COLUMNS-1:0][1:0][3:0]  header_level_words,
  input  logic [COLUMNS-1:0][1:0][63:0] header_minimum,
  input  logic [COLUMNS-1:0][1:0][63:0] header_maximum,

  output logic [1:0]                    value_request,
  output logic [1:0][7:0]               value_address,
  input  logic [1:0]                    value_grant,
  input  logic [1:0][63:0]              value_data,
  output logic                          level_request,
  output logic [6:0]                    level_address,
  input  logic                          level_grant,
  input  logic [63:0]                   level_data,

  output logic [COLUMNS-1:0]            page_done,
  output logic                          page_done_bank,

  output logic                          read_active,
  output logic [3:0]                    read_column,
  output logic                          read_bank,
  output logic [5:0]                    read_level_passed,
  output logic [5:0]                    read_value_passed,

  input  logic                          lp_ready,
  output logic                          lp_valid,
  output logic [127:0]                  lp_data,
  output logic                          lp_first,
  output logic                          lp_last,
  output logic                          lp_single,
  output logic [3:0]                    lp_col,
  output logic                          idle
);

  localparam int VALUE_REGION = 256 / COLUMNS;
  localparam int BANK_ROWS = VALUE_REGION / 2;
  localparam int LEVEL_REGION = 64 / COLUMNS;
  // Narrow columns of one parity keep one value SRAM busy for up to 32 cycles at a time, so the other
  // side reads up to 16 words ahead of the sender to use every cycle it is free
  localparam int VALUE_BUFFER = 16;
  localparam int BUFFER_BITS = $clog2(VALUE_BUFFER);
  localparam int LEVEL_BUFFER = 4;

  // Page queue
  // A column holds at most two closed pages, so 16 slots never overflow. Pointers carry a wrap bit.
  localparam int SLOTS = 16;

  logic [SLOTS-1:0][3:0] slot_column;
  logic [SLOTS-1:0]      slot_bank;
  logic [4:0]            queue_write;
  logic [4:0]            send_slot;
  logic [3:0]            close_count;

  always_comb begin
    close_count = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      close_count = close_count + 4'(close[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
    end else begin
      queue_write <= queue_write + 5'(close_count);
    end
  end

  // Same-cycle closes take consecutive slots in column order
  logic [COLUMNS-1:0][3:0] close_slot;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      close_slot[c] = queue_write[3:0];
      for (int lower = 0; lower < c; lower++) begin
        close_slot[c] = close_slot[c] + 4'(close[lower]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (close[c]) begin
        slot_column[close_slot[c]] <= 4'(c);
        slot_bank[close_slot[c]] <= close_bank[c];
      end
    end
  end

  // Value readers, one per value SRAM
  // Page word k of column c in bank b lies in SRAM (k + c + b) mod 2, so reader s walks the words of
  // its parity. Its page fields are loaded when it moves to a slot, from the slot after the current
  // one when that is already queued, so that a reader with a backlog loses no cycle at a page turn.
  logic [1:0][4:0]         side_slot;
  logic [1:0]              side_loaded;
  logic [1:0][3:0]         side_column;
  logic [1:0]              side_bank;
  logic [1:0][5:0]         side_words;
  logic [1:0][7:0]         side_base;
  logic [1:0][4:0]         side_pair;
  logic [1:0][5:0]         side_word;
  logic [1:0]              side_done;
  logic [1:0]              side_advance;
  logic [1:0][4:0]         side_load_slot;
  logic [1:0]              side_load;
  logic [1:0]              side_returning;
  logic [1:0][BUFFER_BITS:0]   buffer_count;
  logic [1:0][BUFFER_BITS-1:0] buffer_write;
  logic [1:0][BUFFER_BITS-1:0] buffer_read;
  logic [1:0]              buffer_pop;
  logic [VALUE_BUFFER-1:0][63:0] buffer_word [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [3:0] load_column;
    logic       load_bank;
    logic       column_pending;
    logic       credit;

    assign side_word[s] = {side_pair[s], side_column[s][0] ^ side_bank[s] ^ 1'(s)};
    assign side_done[s] = side_word[s] >= side_words[s];

    always_comb begin
      column_pending = 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (side_column[s] == 4'(c)) begin
          column_pending = pending[c];
        end
      end
    end

    // Reads wait while the column still holds an unwritten word of a flushed page
    assign credit = buffer_count[s] + (BUFFER_BITS + 1)'(side_returning[s]) < (BUFFER_BITS + 1)'(VALUE_BUFFER);
    assign value_request[s] = side_loaded[s] && !side_done[s] && !column_pending && credit;
    assign value_address[s] = side_base[s] + {3'd0, side_pair[s]};
    assign side_advance[s] = side_loaded[s] && (side_done[s] || (value_request[s] && value_grant[s] && side_word[s] + 6'd2 >= side_words[s]));

    // Next page to load
    assign side_load_slot[s] = side_loaded[s] ? side_slot[s] + 5'd1 : side_slot[s];
    assign side_load[s] = (!side_loaded[s] || side_advance[s]) && side_load_slot[s] != queue_write;
    assign load_column = slot_column[side_load_slot[s][3:0]];
    assign load_bank = slot_bank[side_load_slot[s][3:0]];

    always_ff @(posedge clk) begin
      if (reset) begin
        side_slot[s] <= '0;
        side_loaded[s] <= 1'b0;
        side_pair[s] <= '0;
        side_returning[s] <= 1'b0;
      end else begin
        if (side_advance[s]) begin
          side_slot[s] <= side_slot[s] + 5'd1;
        end
        if (side_load[s]) begin
          side_loaded[s] <= 1'b1;
        end else if (side_advance[s]) begin
          side_loaded[s] <= 1'b0;
        end
        if (side_advance[s]) begin
          side_pair[s] <= '0;
        end else if (value_request[s] && value_grant[s]) begin
          side_pair[s] <= side_pair[s] + 5'd1;
        end
        side_returning[s] <= value_request[s] && value_grant[s];
      end
      if (side_load[s]) begin
        side_column[s] <= load_column;
        side_bank[s] <= load_bank;
        side_words[s] <= '0;
        side_base[s] <= 8'(load_column) * 8'(VALUE_REGION) + (load_bank ? 8'(BANK_ROWS) : 8'd0);
        for (int c = 0; c < COLUMNS; c++) begin
          if (load_column == 4'(c)) begin
            side_words[s] <= header_value_words[c][load_bank];
          end
        end
      end
    end

    // Read-ahead buffer; SRAM data is valid in the cycle after the read
    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_count[s] <= '0;
        buffer_write[s] <= '0;
        buffer_read[s] <= '0;
      end else begin
        buffer_count[s] <= buffer_count[s] + (BUFFER_BITS + 1)'(side_returning[s]) - (BUFFER_BITS + 1)'(buffer_pop[s]);
        if (side_returning[s]) begin
          buffer_write[s] <= buffer_write[s] + 1'b1;
        end
        if (buffer_pop[s]) begin
          buffer_read[s] <= buffer_read[s] + 1'b1;
        end
      end
      if (side_returning[s]) begin
        buffer_word[s][buffer_write[s]] <= value_data[s];
      end
    end

    no_value_buffer_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) buffer_count[s] <= (BUFFER_BITS + 1)'(VALUE_BUFFER));
  end

  // Sender page
  logic        send_loaded;
  logic [3:0]  send_column;
  logic        send_bank;
  logic [3:0]  send_level_words;
  logic [5:0]  send_value_words;
  logic [5:0]  send_level_end;
  logic [5:0]  send_last;
  logic [5:0]  send_index;
  logic [3:0]  level_next;
  logic        send_advance;
  logic [4:0]  send_load_slot;
  logic        send_load;
  logic [3:0]  load_column;
  logic        load_bank;
  logic [5:0]  load_value_words;
  logic [3:0]  load_level_words;

  assign send_load_slot = send_loaded ? send_slot + 5'd1 : send_slot;
  assign send_load = (!send_loaded || send_advance) && send_load_slot != queue_write;
  assign load_column = slot_column[send_load_slot[3:0]];
  assign load_bank = slot_bank[send_load_slot[3:0]];

  always_comb begin
    load_value_words = '0;
    load_level_words = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (load_column == 4'(c)) begin
        load_value_words = header_value_words[c][load_bank];
        load_level_words = header_level_words[c][load_bank];
      end
    end
  end

  // Header words of the page being sent
  logic [11:0] page_entries;
  logic [11:0] page_nulls;
  logic [11:0] page_records;
  logic [15:0] page_sequence;
  logic [63:0] page_minimum;
  logic [63:0] page_maximum;
  logic [9:0]  page_settings;
  logic        page_pending;
  logic [1:0][63:0] header_pair;

  always_comb begin
    page_entries = '0;
    page_nulls = '0;
    page_records = '0;
    page_sequence = '0;
    page_minimum = '0;
    page_maximum = '0;
    page_settings = '0;
    page_pending = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (send_column == 4'(c)) begin
        page_entries = header_entries[c][send_bank];
        page_nulls = header_nulls[c][send_bank];
        page_records = header_records[c][send_bank];
        page_sequence = header_sequence[c][send_bank];
        page_minimum = header_minimum[c][send_bank];
        page_maximum = header_maximum[c][send_bank];
        page_settings = settings[c];
        page_pending = pending[c];
      end
    end
  end

  always_comb begin
    if (send_index[1]) begin
      header_pair[0] = page_minimum;
      header_pair[1] = page_maximum;
    end else begin
      header_pair[0] = {page_sequence, 4'd0, page_records, 4'd0, page_nulls, 4'd0, page_entries};
      header_pair[1] = {8'd0, 8'd1, 10'd0, send_value_words, 12'd0, send_level_words, 2'd0, page_settings, send_column};
    end
  end

  // Level words of the page being sent, one read per cycle into a short buffer
  logic        level_returning;
  logic [2:0]  level_count;
  logic [1:0]  level_write;
  logic [1:0]  level_read;
  logic [1:0]  level_pop;
  logic [LEVEL_BUFFER-1:0][63:0] level_word;

  assign level_request = send_loaded && level_next < send_level_words && !page_pending && level_count + 3'(level_returning) < 3'(LEVEL_BUFFER);
  assign level_address = {send_bank, 6'(send_column) * 6'(LEVEL_REGION) + {2'd0, level_next}};

  always_ff @(posedge clk) begin
    if (reset) begin
      level_returning <= 1'b0;
      level_count <= '0;
      level_write <= '0;
      level_read <= '0;
    end else begin
      level_returning <= level_request && level_grant;
      level_count <= level_count + 3'(level_returning) - 3'(level_pop);
      if (level_returning) begin
        level_write <= level_write + 2'd1;
      end
      level_read <= level_read + level_pop;
    end
    if (level_returning) begin
      level_word[level_write] <= level_data;
    end
  end

  // Next beat: page words send_index and send_index + 1
  logic       header_beat;
  logic [5:0] second_index;
  logic       second_present;
  logic       first_level;
  logic       first_value;
  logic       second_level;
  logic       second_value;
  logic       first_side;
  logic       second_side;
  logic [1:0] levels_needed;
  logic [1:0] sides_needed;
  logic       beat_last;
  logic       beat_single;
  logic       issue;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic        ready_q;

  // The header beats never end a page before word 3, so they do not wait for the page's word counts
  assign header_beat = send_index < 6'd4;
  assign second_index = send_index + 6'd1;
  assign second_present = header_beat || send_index != send_last;
  assign first_level = !header_beat && send_index < send_level_end;
  assign first_value = !header_beat && send_index >= send_level_end;
  assign second_level = !header_beat && second_index < send_level_end;
  assign second_value = !header_beat && second_present && second_index >= send_level_end;
  assign first_side = send_index[0] ^ send_level_end[0] ^ send_column[0] ^ send_bank;
  assign second_side = second_index[0] ^ send_level_end[0] ^ send_column[0] ^ send_bank;
  assign levels_needed = 2'(first_level) + 2'(second_level);
  assign beat_single = !second_present;
  assign beat_last = send_index != 6'd0 && (!second_present || second_index == send_last);

  always_comb begin
    sides_needed = '0;
    if (first_value) begin
      sides_needed[first_side] = 1'b1;
    end
    if (second_value) begin
      sides_needed[second_side] = 1'b1;
    end
  end

  assign issue = send_loaded && ready_q && level_count >= {1'b0, levels_needed} && (!sides_needed[0] || buffer_count[0] != '0) && (!sides_needed[1] || buffer_count[1] != '0);
  assign send_advance = issue && beat_last;
  assign level_pop = issue ? levels_needed : 2'd0;
  assign buffer_pop = issue ? sides_needed : 2'b00;

  always_comb begin
    if (first_level) begin
      first_word = level_word[level_read];
    end else if (first_value) begin
      first_word = buffer_word[first_side][buffer_read[first_side]];
    end else begin
      first_word = header_pair[0];
    end
    if (second_level) begin
      second_word = level_word[2'(level_read + 2'(first_level))];
    end else if (second_value) begin
      second_word = buffer_word[second_side][buffer_read[second_side]];
    end else if (header_beat) begin
      second_word = header_pair[1];
    end else begin
      second_word = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_slot <= '0;
      send_loaded <= 1'b0;
      send_index <= '0;
      level_next <= '0;
    end else begin
      if (send_advance) begin
        send_slot <= send_slot + 5'd1;
      end
      if (send_load) begin
        send_loaded <= 1'b1;
      end else if (send_advance) begin
        send_loaded <= 1'b0;
      end
      if (send_advance) begin
        send_index <= '0;
      end else if (issue) begin
        send_index <= send_index + 6'd2;
      end
      if (send_advance) begin
        level_next <= '0;
      end else if (level_request && level_grant) begin
        level_next <= level_next + 4'd1;
      end
    end
    if (send_load) begin
      send_column <= load_column;
      send_bank <= load_bank;
      send_level_words <= load_level_words;
      send_value_words <= load_value_words;
    end

    // Valid from the second cycle of a page, when its first beat has left
    send_level_end <= 6'd4 + {2'd0, send_level_words};
    send_last <= 6'd3 + {2'd0, send_level_words} + send_value_words;
  end

  // Page port
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      lp_valid <= 1'b0;
      lp_data <= '0;
      lp_first <= 1'b0;
      lp_last <= 1'b0;
      lp_single <= 1'b0;
      lp_col <= '0;
    end else begin
      ready_q <= lp_ready;
      lp_valid <= issue;
      if (issue) begin
        lp_data <= {second_word, first_word};
        lp_first <= send_index == 6'd0;
        lp_last <= beat_last;
        lp_single <= beat_single;
        lp_col <= send_column;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      page_done[c] = send_advance && send_column == 4'(c);
    end
  end

  assign page_done_bank = send_bank;

  // Words of the page already read, for the column that refills the bank behind the sender. A value
  // reader that has left the sender's slot has read every value word of the page.
  logic [1:0][5:0] side_passed;

  for (genvar s = 0; s < 2; s++) begin : g_passed
    always_comb begin
      if (side_slot[s] != send_slot || (side_loaded[s] && side_done[s])) begin
        side_passed[s] = '1;
      end else if (!side_loaded[s]) begin
        side_passed[s] = '0;
      end else begin
        side_passed[s] = side_word[s];
      end
    end
  end

  assign read_active = send_loaded && send_index >= 6'd4;
  assign read_column = send_column;
  assign read_bank = send_bank;
  assign read_level_passed = level_next >= send_level_words ? '1 : {2'd0, level_next};
  assign read_value_passed = side_passed[0] < side_passed[1] ? side_passed[0] : side_passed[1];

  assign idle = send_slot == queue_write && !lp_valid;

  no_queue_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) 5'(queue_write - send_slot) + 5'(close_count) <= 5'(SLOTS));
  senders_in_order : assert property (@(posedge clk) disable iff (reset !== 1'b0) 5'(side_slot[0] - send_slot) <= 5'(queue_write - send_slot) && 5'(side_slot[1] - send_slot) <= 5'(queue_write - send_slot));
  no_level_buffer_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) level_count <= 3'(LEVEL_BUFFER));

endmodule
