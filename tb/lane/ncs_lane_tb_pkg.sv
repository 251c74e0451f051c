`timescale 1ns/1ps

// Lane testbench constants and failure report
package ncs_lane_tb_pkg;

  localparam int COLUMNS = 6;
  localparam int LANES = 4;

  // Lines of lane_entries.mem
  localparam int ITEM_BITS = 96;
  localparam int KIND_ENTRY = 84;
  localparam int KIND_NULL = 85;
  localparam int KIND_COMMIT = 86;
  localparam int KIND_FLUSH = 87;
  localparam int CLOSES = 80;

  // Lines of lane_beats.mem
  localparam int BEAT_BITS = 140;
  localparam int BEAT_FIRST = 128;
  localparam int BEAT_LAST = 129;
  localparam int BEAT_SINGLE = 130;

  // Lane configuration addresses
  localparam logic [9:0] STATUS_ADDRESS = 10'h040;
  localparam logic [9:0] COMMITS_ADDRESS = 10'h041;

  // The testbench stops at the next falling clock edge, so every check that fails on the same edge
  // reports
  int failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failures++;
  endfunction

endpackage
