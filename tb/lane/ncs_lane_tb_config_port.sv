`timescale 1ns/1ps

// Configuration handshake of one lane: one acknowledge per request, a cycle or more after it
module ncs_lane_tb_config_port
  import ncs_lane_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        checking,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [9:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack
);

  bit outstanding = 0;
  logic [42:0] request = '0;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown");
      end
      if (cfg_ack && cfg_req) begin
        fail("cfg_ack in the cycle of the request");
      end else if (cfg_ack && !outstanding) begin
        fail("cfg_ack without a request waiting");
      end
      if (cfg_req && outstanding) begin
        fail("testbench sent a second request before cfg_ack");
      end
      if (outstanding && !cfg_ack && {cfg_we, cfg_addr, cfg_wdata} != request) begin
        fail("testbench changed the request before cfg_ack");
      end
    end

    if (cfg_req) begin
      outstanding <= 1;
      request <= {cfg_we, cfg_addr, cfg_wdata};
    end else if (cfg_ack) begin
      outstanding <= 0;
    end
    if (!checking) begin
      outstanding <= 0;
    end
  end

endmodule
