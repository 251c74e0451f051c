// Level write jobs of the lane: words queued at the level port plus dirty level words in the columns
module ncs_lane_level_bound
  import ncs_pkg::*;
(
  input  logic clk,
  input  logic reset
);

  logic [COLUMNS-1:0] dirty;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_dirty
    assign dirty[c] = ncs_lane.g_column[c].u_column.level_dirty;
  end

  always_ff @(posedge clk) if (!reset) level_jobs_bounded : assert ($countones(ncs_lane.u_level_port.slot_valid) + $countones(dirty) <= COLUMNS + 1);

endmodule

bind ncs_lane ncs_lane_level_bound u_level_bound (.*);
