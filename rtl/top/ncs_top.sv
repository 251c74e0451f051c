// Hopeite-NCS top level
// The top joins the walker and four lanes. Records pass from the pins to the walker through a gate
// that opens at record boundaries; the walker's entries go through a four-entry emit stage to the
// lanes, and the lanes' page words are assembled into beats and arbitrated onto the page output.
// The register port runs on reg_clk and reaches the core through a synchronized level handshake.
module ncs_top
  import ncs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Record input
  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [255:0] rec_tdata,
  input  logic         rec_tlast,

  // Page output
  output logic         pg_tvalid,
  input  logic         pg_tready,
  output logic [255:0] pg_tdata,
  output logic [31:0]  pg_tkeep,
  output logic         pg_tlast,
  output logic [5:0]   pg_tid,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Resets
  logic                   core_rst_n;
  logic                   core_run;
  logic                   register_rst_n;
  logic                   core_rst_reg_n;

  // Register handshake
  logic                   request_level;
  logic                   request_we;
  logic [11:0]            request_addr;
  logic [31:0]            request_wdata;
  logic                   acknowledge_level;
  logic [31:0]            response_data;

  // Control and status
  logic                   enable;
  logic                   flush_pending;
  logic                   flush_ready;
  logic                   idle;
  logic                   in_record;
  logic                   beat_taken;
  logic                   record_accepted;
  logic                   page_sent;
  logic                   commit_latency_clear;
  logic [31:0]            records_accepted;
  logic [31:0]            records_committed;
  logic [31:0]            commit_latency;
  logic                   emit_empty;
  logic                   arbiter_empty;

  // Configuration
  logic                   walker_cfg_req;
  logic [LANES-1:0]       lane_cfg_req;
  logic                   cfg_we;
  logic [9:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic                   cfg_flush;
  logic                   walker_cfg_ack;
  logic [31:0]            walker_cfg_rdata;
  logic [LANES-1:0]       lane_cfg_ack;
  logic [LANES-1:0][31:0] lane_cfg_rdata;

  // Walker
  logic                   walker_tvalid;
  logic                   walker_tready;
  logic                   walker_em_valid;
  logic                   walker_em_ready;
  logic [1:0]             walker_em_lane;
  logic [3:0]             walker_em_col;
  logic                   walker_em_null;
  logic [63:0]            walker_em_value;
  logic [4:0]             walker_em_rep;
  logic [4:0]             walker_em_def;
  logic                   walker_em_commit;
  logic                   walker_em_idle;

  // Lanes
  logic [LANES-1:0]       lane_em_valid;
  logic [LANES-1:0]       lane_em_ready;
  logic [3:0]             lane_em_col;
  logic                   lane_em_null;
  logic [63:0]            lane_em_value;
  logic [4:0]             lane_em_rep;
  logic [4:0]             lane_em_def;
  logic                   lane_em_commit;
  logic [LANES-1:0]       lp_valid;
  logic [LANES-1:0]       lp_ready;
  logic [LANES-1:0][127:0] lp_data;
  logic [LANES-1:0]       lp_first;
  logic [LANES-1:0]       lp_last;
  logic [LANES-1:0]       lp_single;
  logic [LANES-1:0][3:0]  lp_col;
  logic [LANES-1:0]       lp_idle;

  // Partition scan chains
  // The partitions' chains are joined here in a fixed order, and the layout
  // adds the top's own flops at the ends of chains 4 to 7. Chains 0 to 3 run
  // through three chains of one lane, chains 4 and 5 through the fourth chain
  // of two lanes and one of the walker, chain 6 through the walker's last two.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]             walker_scan_in;
  logic [3:0]             walker_scan_out;
  logic [LANES-1:0][3:0]  lane_scan_in;
  logic [LANES-1:0][3:0]  lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_scan_in[l][0] = scan_in[l];
      lane_scan_in[l][1] = lane_scan_out[l][0];
      lane_scan_in[l][2] = lane_scan_out[l][1];
    end
    lane_scan_in[0][3] = scan_in[4];
    lane_scan_in[1][3] = lane_scan_out[0][3];
    walker_scan_in[0] = lane_scan_out[1][3];
    lane_scan_in[2][3] = scan_in[5];
    lane_scan_in[3][3] = lane_scan_out[2][3];
    walker_scan_in[1] = lane_scan_out[3][3];
    walker_scan_in[2] = scan_in[6];
    walker_scan_in[3] = walker_scan_out[2];
  end

  assign scan_out = '0;

  // Resets
  ncs_top_reset u_reset (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .core_run      (core_run),
    .register_rst_n(register_rst_n),
    .core_rst_reg_n(core_rst_reg_n)
  );

  // Register port
  ncs_reg_front u_reg_front (
    .reg_clk          (reg_clk),
    .rst_n            (register_rst_n),
    .core_rst_n       (core_rst_reg_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request_level    (request_level),
    .request_we       (request_we),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .acknowledge_level(acknowledge_level),
    .response_data    (response_data)
  );

  ncs_reg_block u_reg_block (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .run                 (core_run),
    .request_level       (request_level),
    .request_we          (request_we),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .acknowledge_level   (acknowledge_level),
    .response_data       (response_data),
    .idle                (idle),
    .in_record           (in_record),
    .flush_ready         (flush_ready),
    .page_sent           (page_sent),
    .records_accepted    (records_accepted),
    .records_committed   (records_committed),
    .commit_latency      (commit_latency),
    .enable              (enable),
    .flush_pending       (flush_pending),
    .commit_latency_clear(commit_latency_clear),
    .walker_cfg_req      (walker_cfg_req),
    .lane_cfg_req        (lane_cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_flush           (cfg_flush),
    .walker_cfg_ack      (walker_cfg_ack),
    .walker_cfg_rdata    (walker_cfg_rdata),
    .lane_cfg_ack        (lane_cfg_ack),
    .lane_cfg_rdata      (lane_cfg_rdata)
  );

  // Record input
  ncs_record_gate u_record_gate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (core_run),
    .enable         (enable),
    .rec_tvalid     (rec_tvalid),
    .rec_tlast      (rec_tlast),
    .rec_tready     (rec_tready),
    .walker_tvalid  (walker_tvalid),
    .walker_tready  (walker_tready),
    .in_record      (in_record),
    .beat_taken     (beat_taken),
    .record_accepted(record_accepted)
  );

  ncs_walker u_walker (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rec_tvalid(walker_tvalid),
    .rec_tready(walker_tready),
    .rec_tdata (rec_tdata),
    .rec_tlast (rec_tlast),
    .em_valid  (walker_em_valid),
    .em_ready  (walker_em_ready),
    .em_lane   (walker_em_lane),
    .em_col    (walker_em_col),
    .em_null   (walker_em_null),
    .em_value  (walker_em_value),
    .em_rep    (walker_em_rep),
    .em_def    (walker_em_def),
    .em_commit (walker_em_commit),
    .em_idle   (walker_em_idle),
    .cfg_req   (walker_cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (walker_cfg_ack),
    .cfg_rdata (walker_cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (walker_scan_in),
    .scan_out  (walker_scan_out)
  );

  // Emit stage
  ncs_emit_stage u_emit_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .run       (core_run),
    .in_valid  (walker_em_valid),
    .in_ready  (walker_em_ready),
    .in_lane   (walker_em_lane),
    .in_col    (walker_em_col),
    .in_null   (walker_em_null),
    .in_value  (walker_em_value),
    .in_rep    (walker_em_rep),
    .in_def    (walker_em_def),
    .in_commit (walker_em_commit),
    .out_valid (lane_em_valid),
    .out_ready (lane_em_ready),
    .out_col   (lane_em_col),
    .out_null  (lane_em_null),
    .out_value (lane_em_value),
    .out_rep   (lane_em_rep),
    .out_def   (lane_em_def),
    .out_commit(lane_em_commit),
    .empty     (emit_empty)
  );

  // Lanes
  ncs_lane u_lane0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .em_valid  (lane_em_valid[0]),
    .em_ready  (lane_em_ready[0]),
    .em_col    (lane_em_col),
    .em_null   (lane_em_null),
    .em_value  (lane_em_value),
    .em_rep    (lane_em_rep),
    .em_def    (lane_em_def),
    .em_commit (lane_em_commit),
    .lp_valid  (lp_valid[0]),
    .lp_ready  (lp_ready[0]),
    .lp_data   (lp_data[0]),
    .lp_first  (lp_first[0]),
    .lp_last   (lp_last[0]),
    .lp_single (lp_single[0]),
    .lp_col    (lp_col[0]),
    .lp_idle   (lp_idle[0]),
    .cfg_req   (lane_cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (lane_cfg_ack[0]),
    .cfg_rdata (lane_cfg_rdata[0]),
    .cfg_flush (cfg_flush),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (lane_scan_in[0]),
    .scan_out  (lane_scan_out[0])
  );

  ncs_lane u_lane1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .em_valid  (lane_em_valid[1]),
    .em_ready  (lane_em_ready[1]),
    .em_col    (lane_em_col),
    .em_null   (lane_em_null),
    .em_value  (lane_em_value),
    .em_rep    (lane_em_rep),
    .em_def    (lane_em_def),
    .em_commit (lane_em_commit),
    .lp_valid  (lp_valid[1]),
    .lp_ready  (lp_ready[1]),
    .lp_data   (lp_data[1]),
    .lp_first  (lp_first[1]),
    .lp_last   (lp_last[1]),
    .lp_single (lp_single[1]),
    .lp_col    (lp_col[1]),
    .lp_idle   (lp_idle[1]),
    .cfg_req   (lane_cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (lane_cfg_ack[1]),
    .cfg_rdata (lane_cfg_rdata[1]),
    .cfg_flush (cfg_flush),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (lane_scan_in[1]),
    .scan_out  (lane_scan_out[1])
  );

  ncs_lane u_lane2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .em_valid  (lane_em_valid[2]),
    .em_ready  (lane_em_ready[2]),
    .em_col    (lane_em_col),
    .em_null   (lane_em_null),
    .em_value  (lane_em_value),
    .em_rep    (lane_em_rep),
    .em_def    (lane_em_def),
    .em_commit (lane_em_commit),
    .lp_valid  (lp_valid[2]),
    .lp_ready  (lp_ready[2]),
    .lp_data   (lp_data[2]),
    .lp_first  (lp_first[2]),
    .lp_last   (lp_last[2]),
    .lp_single (lp_single[2]),
    .lp_col    (lp_col[2]),
    .lp_idle   (lp_idle[2]),
    .cfg_req   (lane_cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (lane_cfg_ack[2]),
    .cfg_rdata (lane_cfg_rdata[2]),
    .cfg_flush (cfg_flush),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (lane_scan_in[2]),
    .scan_out  (lane_scan_out[2])
  );

  ncs_lane u_lane3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .em_valid  (lane_em_valid[3]),
    .em_ready  (lane_em_ready[3]),
    .em_col    (lane_em_col),
    .em_null   (lane_em_null),
    .em_value  (lane_em_value),
    .em_rep    (lane_em_rep),
    .em_def    (lane_em_def),
    .em_commit (lane_em_commit),
    .lp_valid  (lp_valid[3]),
    .lp_ready  (lp_ready[3]),
    .lp_data   (lp_data[3]),
    .lp_first  (lp_first[3]),
    .lp_last   (lp_last[3]),
    .lp_single (lp_single[3]),
    .lp_col    (lp_col[3]),
    .lp_idle   (lp_idle[3]),
    .cfg_req   (lane_cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (lane_cfg_ack[3]),
    .cfg_rdata (lane_cfg_rdata[3]),
    .cfg_flush (cfg_flush),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (lane_scan_in[3]),
    .scan_out  (lane_scan_out[3])
  );

  // Page output
  ncs_page_arbiter u_page_arbiter (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .run      (core_run),
    .scan_en  (scan_en),
    .lp_valid (lp_valid),
    .lp_ready (lp_ready),
    .lp_data  (lp_data),
    .lp_first (lp_first),
    .lp_last  (lp_last),
    .lp_single(lp_single),
    .lp_col   (lp_col),
    .pg_tvalid(pg_tvalid),
    .pg_tready(pg_tready),
    .pg_tdata (pg_tdata),
    .pg_tkeep (pg_tkeep),
    .pg_tlast (pg_tlast),
    .pg_tid   (pg_tid),
    .page_sent(page_sent),
    .empty    (arbiter_empty)
  );

  // Counters, idle and flush
  ncs_commit_tracker u_commit_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .record_accepted  (record_accepted),
    .commit_left      (lane_em_commit),
    .latency_clear    (commit_latency_clear),
    .records_accepted (records_accepted),
    .records_committed(records_committed),
    .commit_latency   (commit_latency)
  );

  ncs_idle_monitor u_idle_monitor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (enable),
    .in_record    (in_record),
    .beat_taken   (beat_taken),
    .walker_idle  (walker_em_idle),
    .walker_emit  (walker_em_valid),
    .emit_empty   (emit_empty),
    .lane_idle    (lp_idle),
    .arbiter_empty(arbiter_empty),
    .flush_pending(flush_pending),
    .idle         (idle),
    .flush_ready  (flush_ready)
  );

endmodule
