// Page word assembler of one lane
// Page words from the lane fill three beats of four words in turn; a beat is complete at its fourth
// word or at the page's last word, and the next page always starts a new beat. Three more words may
// arrive after lp_ready falls, and two of them can close beats (one by filling, one as a page's last),
// so lp_ready stays high only while the beats that are not complete could take any such three words.
module ncs_page_assembler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,

  // Lane page words
  input  logic             lp_valid,
  output logic             lp_ready,
  input  logic [63:0]      lp_data,
  input  logic             lp_first,
  input  logic             lp_last,
  input  logic [3:0]       lp_col,

  // Oldest beat, to the arbiter
  input  logic             pop,
  output logic             head_complete,
  output logic [3:0][63:0] head_words,
  output logic [1:0]       head_last_word,
  output logic             head_last,
  output logic [3:0]       head_col,

  output logic             empty
);

  localparam int BEATS = 3;
  localparam int WORDS = 4;

  logic [WORDS-1:0][63:0] beat_words [BEATS];
  logic [BEATS-1:0]       beat_complete;
  logic [BEATS-1:0]       beat_complete_next;
  logic [1:0]             beat_last_word [BEATS];
  logic [BEATS-1:0]       beat_last;
  logic [3:0]             beat_col [BEATS];

  logic [1:0]             fill_beat;
  logic [1:0]             fill_beat_next;
  logic [1:0]             fill_word;
  logic [1:0]             fill_word_next;
  logic [1:0]             read_beat;
  logic                   closes;
  logic [1:0]             complete_count;
  logic                   room;

  assign closes = lp_valid && (fill_word == 2'd3 || lp_last);

  // Word registers, one clock gate per word
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_clk;
      logic [63:0] word;

      ncs_clock_gate u_word_gate (
        .clk    (clk),
        .enable (lp_valid && fill_beat == 2'(b) && fill_word == 2'(w)),
        .scan_en(scan_en),
        .gclk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= lp_data;
      end

      assign beat_words[b][w] = word;
    end
  end

  // Beat state
  always_comb begin
    beat_complete_next = beat_complete;
    if (pop) begin
      beat_complete_next[read_beat] = 1'b0;
    end
    if (closes) begin
      beat_complete_next[fill_beat] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lp_valid && fill_word == 2'd0) begin
      beat_col[fill_beat] <= lp_col;
    end
    if (closes) begin
      beat_last_word[fill_beat] <= fill_word;
      beat_last[fill_beat] <= lp_last;
    end
  end

  assign fill_beat_next = !closes ? fill_beat : fill_beat == 2'(BEATS - 1) ? 2'd0 : fill_beat + 2'd1;
  assign fill_word_next = closes ? 2'd0 : lp_valid ? fill_word + 2'd1 : fill_word;
  assign complete_count = 2'(beat_complete_next[0]) + 2'(beat_complete_next[1]) + 2'(beat_complete_next[2]);

  // Room for three words: two free beats besides the one being filled, or one if that has room for two
  assign room = complete_count == 2'd0 || (complete_count == 2'd1 && fill_word_next != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_complete <= '0;
      fill_beat <= '0;
      fill_word <= '0;
      read_beat <= '0;
      lp_ready <= 1'b0;
    end else begin
      beat_complete <= beat_complete_next;
      fill_beat <= fill_beat_next;
      fill_word <= fill_word_next;
      if (pop) begin
        read_beat <= read_beat == 2'(BEATS - 1) ? 2'd0 : read_beat + 2'd1;
      end
      lp_ready <= run && room;
    end
  end

  // Oldest beat
  assign head_complete = beat_complete[read_beat];
  assign head_words = beat_words[read_beat];
  assign head_last_word = beat_last_word[read_beat];
  assign head_last = beat_last[read_beat];
  assign head_col = beat_col[read_beat];
  assign empty = beat_complete == '0 && fill_word == 2'd0;

  // Room, page framing and pop rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid |-> !beat_complete[fill_beat]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid && lp_first |-> fill_word == 2'd0 && !lp_last);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid && fill_word != 2'd0 |-> lp_col == beat_col[fill_beat] && !lp_first);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_complete);

endmodule
