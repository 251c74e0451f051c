// Page beat assembler of one lane
// Word pairs from the lane fill three output beats of four words in turn, two pairs to a beat. A beat
// is complete at its second pair or at the page's last pair, and the next page always starts a new
// beat. Three more pairs may arrive after lp_ready falls and can spread over three beats, so lp_ready
// stays high only while the beats that are not complete could take any such three pairs.
module ncs_page_assembler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,

  // Lane word pairs
  input  logic             lp_valid,
  output logic             lp_ready,
  input  logic [127:0]     lp_data,
  input  logic             lp_first,
  input  logic             lp_last,
  input  logic             lp_single,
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
  localparam int HALVES = 2;

  logic [HALVES-1:0][127:0] beat_halves [BEATS];
  logic [BEATS-1:0]       beat_complete;
  logic [BEATS-1:0]       beat_complete_next;
  logic [1:0]             beat_last_word [BEATS];
  logic [BEATS-1:0]       beat_last;
  logic [3:0]             beat_col [BEATS];

  logic [1:0]             fill_beat;
  logic [1:0]             fill_beat_next;
  logic                   fill_half;
  logic                   fill_half_next;
  logic [1:0]             read_beat;
  logic                   closes;
  logic [1:0]             complete_count;
  logic                   room;

  assign closes = lp_valid && (fill_half || lp_last);

  // Pair registers, one clock gate per pair
  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    for (genvar h = 0; h < HALVES; h++) begin : g_half
      logic         half_clk;
      logic [127:0] pair;

      ncs_clock_gate u_half_gate (
        .clk    (clk),
        .enable (lp_valid && fill_beat == 2'(b) && fill_half == 1'(h)),
        .scan_en(scan_en),
        .gclk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        pair <= lp_data;
      end

      assign beat_halves[b][h] = pair;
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
    if (lp_valid && !fill_half) begin
      beat_col[fill_beat] <= lp_col;
    end
    if (closes) begin
      beat_last_word[fill_beat] <= {fill_half, !lp_single};
      beat_last[fill_beat] <= lp_last;
    end
  end

  assign fill_beat_next = !closes ? fill_beat : fill_beat == 2'(BEATS - 1) ? 2'd0 : fill_beat + 2'd1;
  assign fill_half_next = closes ? 1'b0 : lp_valid ? 1'b1 : fill_half;
  assign complete_count = 2'(beat_complete_next[0]) + 2'(beat_complete_next[1]) + 2'(beat_complete_next[2]);

  // Room for three pairs: the beat being filled and the two after it, or one after it when the beat
  // being filled is still empty
  assign room = complete_count == 2'd0 || (complete_count == 2'd1 && !fill_half_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_complete <= '0;
      fill_beat <= '0;
      fill_half <= 1'b0;
      read_beat <= '0;
      lp_ready <= 1'b0;
    end else begin
      beat_complete <= beat_complete_next;
      fill_beat <= fill_beat_next;
      fill_half <= fill_half_next;
      if (pop) begin
        read_beat <= read_beat == 2'(BEATS - 1) ? 2'd0 : read_beat + 2'd1;
      end
      lp_ready <= run && room;
    end
  end

  // Oldest beat
  assign head_complete = beat_complete[read_beat];
  assign head_words = beat_halves[read_beat];
  assign head_last_word = beat_last_word[read_beat];
  assign head_last = beat_last[read_beat];
  assign head_col = beat_col[read_beat];
  assign empty = beat_complete == '0 && !fill_half;

  // Room, page framing and pop rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid |-> !beat_complete[fill_beat]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid && lp_first |-> !fill_half && !lp_last);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid && fill_half |-> lp_col == beat_col[fill_beat] && !lp_first);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lp_valid && lp_single |-> lp_last);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_complete);

endmodule
