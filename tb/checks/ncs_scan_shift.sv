`timescale 1ns/1ps

// Scan shift of every chain of one level's netlist at 100 MHz
module ncs_scan_shift;

  localparam real PERIOD_NS = 10.0;
  localparam real REG_CLK_DELAY_NS = 2.5;
  localparam int EXTRA_SHIFTS = 64;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int unsigned seed = 1;

  // Chain table, port wiring and the instance, written for each level by the driver
  `include "scan_shift_dut.svh"

  initial begin
    void'($value$plusargs("seed=%d", seed));
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_CLK_DELAY_NS);
    forever #(PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int chains_done = 0;
  int failed_bits = 0;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[c];
    localparam bit INVERTED = LENGTH % 2;

    wire shift_clock = CHAIN_ON_REG_CLK[c] ? reg_clk : clk;

    // A pattern of LENGTH + EXTRA_SHIFTS bits is loaded and then unloaded.
    // Every flop inverts, so scan_out shows the bit put in LENGTH shifts
    // earlier, inverted when LENGTH is odd.
    initial begin
      logic [31:0] state;
      logic        sent [$];
      logic        expected;
      int          shift = 0;
      int          compared = 0;
      int          mismatches = 0;
      int          unknown = 0;

      state = seed * 32'h9E37_79B9 + 32'(c + 1) * 32'h85EB_CA6B;
      if (state == 0) begin
        state = 32'h1;
      end

      chain_in[c] = state[0];
      sent.push_back(state[0]);
      while (sent.size() > 0) begin
        @(posedge shift_clock);
        @(negedge shift_clock);
        shift++;
        if (shift >= LENGTH) begin
          expected = sent.pop_front() ^ INVERTED;
          compared++;
          if (chain_out[c] !== expected) begin
            if ($isunknown(chain_out[c])) begin
              unknown++;
            end else begin
              mismatches++;
            end
            if (unknown + mismatches <= REPORTED_MISMATCHES) begin
              $display("SCAN FAIL chain %0d shift %0d: scan_out is %b, expected %b, at %0.3f ns",
                       c, shift, chain_out[c], expected, $realtime);
            end
          end
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (shift < LENGTH + EXTRA_SHIFTS) begin
          chain_in[c] = state[0];
          sent.push_back(state[0]);
        end else begin
          chain_in[c] = 1'b0;
        end
      end

      $display("SCAN CHAIN %0d length %0d shifts %0d compared %0d mismatches %0d unknown %0d",
               c, LENGTH, shift, compared, mismatches, unknown);
      failed_bits += mismatches + unknown;
      chains_done++;
    end
  end

  initial begin
    wait (chains_done == CHAINS);
    if (failed_bits == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL %0d bits wrong or unknown", failed_bits);
    end
    $finish;
  end

  // A chain that never finishes still ends the run.
  initial begin
    #((2 * LONGEST_CHAIN + EXTRA_SHIFTS + 8) * PERIOD_NS * 2.0);
    $error("SCAN SHIFT FAIL timed out with %0d of %0d chains done", chains_done, CHAINS);
    $finish;
  end

endmodule
