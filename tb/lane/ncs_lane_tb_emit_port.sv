`timescale 1ns/1ps

// Emit bus rules of one lane: em_ready in reset and at idle, and the sender's own rule
module ncs_lane_tb_emit_port
  import ncs_lane_tb_pkg::*;
(
  input logic clk,
  input int   delay,
  input logic rst_n,
  input logic checking,
  input logic em_valid,
  input logic em_ready,
  input logic em_commit,
  input logic lp_idle
);

  logic [2:0] reset_history = '0;
  logic [3:0] out_of_reset = '0;
  logic [3:0] ready_history = '0;
  logic [3:0] valid_history = '0;
  logic [1:0] idle_history = '0;

  always @(posedge clk) begin
    if (reset_history == 3'b111 && em_ready !== 1'b0) begin
      fail("em_ready high in reset");
    end

    if (checking && rst_n) begin
      if ($isunknown({em_ready, lp_idle})) begin
        fail("em_ready or lp_idle unknown");
      end

      // The sender starts a transfer only from a high em_ready of its own delay back
      if (em_valid && !ready_history[delay - 1]) begin
        fail("testbench sent an entry that em_ready did not allow");
      end

      // An idle lane with nothing arriving takes entries
      if (out_of_reset == 4'b1111 && idle_history == 2'b11 && lp_idle && valid_history == '0
          && !em_valid && !em_ready) begin
        fail("em_ready low for three cycles of lp_idle with no entry arriving");
      end
    end

    if (!rst_n && (em_valid || em_commit)) begin
      fail("testbench sent an entry or a commit in reset");
    end

    reset_history <= {reset_history[1:0], !rst_n};
    out_of_reset <= rst_n ? {out_of_reset[2:0], 1'b1} : '0;
    ready_history <= {ready_history[2:0], em_ready};
    valid_history <= {valid_history[2:0], em_valid};
    idle_history <= {idle_history[0], lp_idle};
  end

endmodule
