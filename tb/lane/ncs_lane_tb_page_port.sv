`timescale 1ns/1ps

// Page port rules of one lane, independent of the expected pages
module ncs_lane_tb_page_port
  import ncs_lane_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         checking,
  input logic         lp_valid,
  input logic         lp_ready,
  input logic [127:0] lp_data,
  input logic         lp_first,
  input logic         lp_last,
  input logic         lp_single,
  input logic [3:0]   lp_col
);

  logic [2:0] reset_history = '0;
  logic [2:0] ready_history = '0;
  bit in_page = 0;
  logic [3:0] page_column = '0;

  always @(posedge clk) begin
    // Quiet in reset
    if (reset_history == 3'b111 && lp_valid !== 1'b0) begin
      fail("lp_valid high in reset");
    end

    if (checking && rst_n) begin
      if ($isunknown(lp_valid)) begin
        fail("lp_valid unknown");
      end

      if (lp_valid) begin
        // At most three pairs after lp_ready falls
        if (ready_history[1:0] == 2'b00) begin
          fail("lp_valid with lp_ready low in each of the three cycles before");
        end

        // Page framing
        if ($isunknown({lp_first, lp_last, lp_single, lp_col})) begin
          fail("lp_first, lp_last, lp_single or lp_col unknown on a beat");
        end
        if (lp_first && in_page) begin
          fail($sformatf("lp_first inside a page of column %0d", page_column));
        end
        if (!lp_first && !in_page) begin
          fail("beat outside a page without lp_first");
        end
        if (!lp_first && lp_col != page_column) begin
          fail($sformatf("lp_col changes from %0d to %0d inside a page", page_column, lp_col));
        end
        if (lp_first && lp_last) begin
          fail("a page of one beat, shorter than its header");
        end
        if (lp_single && !lp_last) begin
          fail("lp_single without lp_last");
        end
        if (lp_single && lp_data[127:64] != '0) begin
          fail($sformatf("lp_single with bits 127:64 at %h", lp_data[127:64]));
        end
        if (lp_first) begin
          page_column <= lp_col;
        end
        in_page <= !lp_last;
      end
    end

    if (!rst_n) begin
      in_page <= 0;
    end
    reset_history <= {reset_history[1:0], !rst_n};
    ready_history <= {ready_history[1:0], lp_ready};
  end

endmodule
