`timescale 1ns/1ps

// Control outputs of ncs_top known after both resets, from an unknown start
module ncs_reset_check;

  localparam int ACK_TIMEOUT = 64;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  real core_release_ns = 60.0;
  real register_release_ns = 61.3;
  int  run_cycles = 300;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         rec_tvalid = 1'b0;
  logic         rec_tready;
  logic [255:0] rec_tdata = '0;
  logic         rec_tlast = 1'b0;
  logic         pg_tvalid;
  logic         pg_tready = 1'b1;
  logic [255:0] pg_tdata;
  logic [31:0]  pg_tkeep;
  logic         pg_tlast;
  logic [5:0]   pg_tid;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ncs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata (rec_tdata),
    .rec_tlast (rec_tlast),
    .pg_tvalid (pg_tvalid),
    .pg_tready (pg_tready),
    .pg_tdata  (pg_tdata),
    .pg_tkeep  (pg_tkeep),
    .pg_tlast  (pg_tlast),
    .pg_tid    (pg_tid),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // Failures, reported once for each port
  bit checking = 0;
  int failures = 0;
  int unknown_samples [string];

  function automatic void check_known(string port, logic value);
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown_samples.exists(port)) begin
      unknown_samples[port] = 0;
      $display("RESET CHECK FAIL %s is %b at %0.3f ns", port, value, $realtime);
    end
    unknown_samples[port]++;
    failures++;
  endfunction

  // Outputs are sampled half a cycle after the edge of their own clock.
  always @(negedge clk) begin
    if (checking) begin
      check_known("rec_tready", rec_tready);
      check_known("pg_tvalid", pg_tvalid);
      check_known("pg_tlast", pg_tlast);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check_known("reg_ack", reg_ack);
      if (reg_ack === 1'b1) begin
        check_known("reg_rdata while reg_ack", ^reg_rdata);
      end
    end
  end

  // Reset, idle run and one STATUS read
  task automatic wait_for_ack(logic level, output bit seen);
    seen = 0;
    for (int cycle = 0; cycle < ACK_TIMEOUT; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === level) begin
        seen = 1;
        return;
      end
    end
    $display("RESET CHECK FAIL reg_ack did not go to %b within %0d reg_clk cycles, at %0.3f ns",
             level, ACK_TIMEOUT, $realtime);
    failures++;
  endtask

  initial begin
    bit acknowledged;

    void'($value$plusargs("core_release_ns=%f", core_release_ns));
    void'($value$plusargs("register_release_ns=%f", register_release_ns));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    fork
      #(core_release_ns) rst_n = 1'b1;
      #(register_release_ns) reg_rst_n = 1'b1;
    join
    checking = 1;
    $display("RESET CHECK released rst_n at %0.3f ns and reg_rst_n at %0.3f ns",
             core_release_ns, register_release_ns);

    repeat (run_cycles) @(negedge reg_clk);

    reg_addr = 12'h002;
    reg_req = 1'b1;
    wait_for_ack(1'b1, acknowledged);
    if (acknowledged) begin
      $display("RESET CHECK STATUS reads %h at %0.3f ns", reg_rdata, $realtime);
    end
    reg_req = 1'b0;
    wait_for_ack(1'b0, acknowledged);
    repeat (20) @(negedge reg_clk);

    if (failures == 0) begin
      $display("RESET CHECK PASS rec_tready pg_tvalid pg_tlast reg_ack known from release to %0.3f ns",
               $realtime);
    end else begin
      foreach (unknown_samples[port]) begin
        $display("RESET CHECK unknown samples of %s: %0d", port, unknown_samples[port]);
      end
      $error("RESET CHECK FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
