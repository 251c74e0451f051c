// Page arbiter: lane assemblers, round-robin over complete beats, page output register
// Each lane's word pairs are collected into beats by its own assembler. Every cycle in which the output
// register is free or being taken, the next lane after the last one served that holds a complete beat
// is moved into it. Words above a partial last beat are masked to zero on the way, and pg_tkeep marks
// the bytes of the words that are there.
module ncs_page_arbiter
  import ncs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   scan_en,

  // Lanes
  input  logic [LANES-1:0]       lp_valid,
  output logic [LANES-1:0]       lp_ready,
  input  logic [LANES-1:0][127:0] lp_data,
  input  logic [LANES-1:0]       lp_first,
  input  logic [LANES-1:0]       lp_last,
  input  logic [LANES-1:0]       lp_single,
  input  logic [LANES-1:0][3:0]  lp_col,

  // Page output
  output logic                   pg_tvalid,
  input  logic                   pg_tready,
  output logic [255:0]           pg_tdata,
  output logic [31:0]            pg_tkeep,
  output logic                   pg_tlast,
  output logic [5:0]             pg_tid,

  output logic                   page_sent,
  output logic                   empty
);

  localparam int WORDS = 4;

  logic [LANES-1:0]                  head_complete;
  logic [LANES-1:0][WORDS-1:0][63:0] head_words;
  logic [LANES-1:0][1:0]             head_last_word;
  logic [LANES-1:0]                  head_last;
  logic [LANES-1:0][3:0]             head_col;
  logic [LANES-1:0]                  lane_empty;
  logic [LANES-1:0]                  grant;
  logic [LANES-1:0]                  pop;
  logic [1:0]                        last_lane;
  logic [1:0]                        grant_lane;
  logic                              load;

  logic [WORDS-1:0][63:0]            beat_words;
  logic [1:0]                        beat_last_word;
  logic                              beat_last;
  logic [3:0]                        beat_col;
  logic [31:0]                       beat_keep;

  logic [WORDS-1:0]                  word_clk;
  logic                              side_clk;

  // Lane assemblers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ncs_page_assembler u_assembler (
      .clk           (clk),
      .rst_n         (rst_n),
      .run           (run),
      .scan_en       (scan_en),
      .lp_valid      (lp_valid[l]),
      .lp_ready      (lp_ready[l]),
      .lp_data       (lp_data[l]),
      .lp_first      (lp_first[l]),
      .lp_last       (lp_last[l]),
      .lp_single     (lp_single[l]),
      .lp_col        (lp_col[l]),
      .pop           (pop[l]),
      .head_complete (head_complete[l]),
      .head_words    (head_words[l]),
      .head_last_word(head_last_word[l]),
      .head_last     (head_last[l]),
      .head_col      (head_col[l]),
      .empty         (lane_empty[l])
    );
  end

  // Round robin, starting after the last lane served
  always_comb begin
    grant = '0;
    grant_lane = last_lane;
    for (int step = LANES; step >= 1; step--) begin
      if (head_complete[2'(last_lane + 2'(step))]) begin
        grant = '0;
        grant[2'(last_lane + 2'(step))] = 1'b1;
        grant_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  assign load = (!pg_tvalid || pg_tready) && head_complete != '0;
  assign pop = load ? grant : '0;

  // Granted beat, words above the last one masked
  always_comb begin
    beat_words = '0;
    beat_last_word = '0;
    beat_last = 1'b0;
    beat_col = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (grant[l] && 2'(w) <= head_last_word[l]) begin
          beat_words[w] = beat_words[w] | head_words[l][w];
        end
      end
      if (grant[l]) begin
        beat_last_word = beat_last_word | head_last_word[l];
        beat_last = beat_last | head_last[l];
        beat_col = beat_col | head_col[l];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      beat_keep[8*w +: 8] = 2'(w) <= beat_last_word ? 8'hFF : 8'h00;
    end
  end

  // Output register, clock-gated; the side fields are cleared in reset
  for (genvar w = 0; w < WORDS; w++) begin : g_out_word
    logic [63:0] word;

    ncs_clock_gate u_word_gate (
      .clk    (clk),
      .enable (load),
      .scan_en(scan_en),
      .gclk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      word <= beat_words[w];
    end

    assign pg_tdata[64*w +: 64] = word;
  end

  ncs_clock_gate u_side_gate (
    .clk    (clk),
    .enable (load || !rst_n),
    .scan_en(scan_en),
    .gclk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (!rst_n) begin
      pg_tkeep <= '0;
      pg_tlast <= 1'b0;
      pg_tid <= '0;
    end else begin
      pg_tkeep <= beat_keep;
      pg_tlast <= beat_last;
      pg_tid <= {grant_lane, beat_col};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_tvalid <= 1'b0;
      last_lane <= 2'(LANES - 1);
      page_sent <= 1'b0;
    end else begin
      if (load) begin
        pg_tvalid <= 1'b1;
        last_lane <= grant_lane;
      end else if (pg_tready) begin
        pg_tvalid <= 1'b0;
      end
      page_sent <= pg_tvalid && pg_tready && pg_tlast;
    end
  end

  assign empty = lane_empty == '1 && !pg_tvalid;

  // AXI4-Stream master rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pg_tvalid && !pg_tready |=> pg_tvalid && $stable(pg_tdata) && $stable(pg_tkeep) && $stable(pg_tlast) && $stable(pg_tid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));

endmodule
