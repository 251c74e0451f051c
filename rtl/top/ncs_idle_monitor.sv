// STATUS.idle and the point at which a pending flush may be sent to the lanes
// The partitions' idle flags are registered once here and reflect their state a cycle or two late.
// A flush waits for five quiet cycles after the last entry left the emit stage, which covers the
// lanes' path to SRAM. idle must stay true for IDLE_SETTLE cycles in a row before it is reported,
// so that an entry or page word still on its way into a lane cannot hide behind a late flag.
module ncs_idle_monitor
  import ncs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_record,
  input  logic             beat_taken,
  input  logic             walker_idle,
  input  logic             walker_emit,
  input  logic             emit_empty,
  input  logic [LANES-1:0] lane_idle,
  input  logic             arbiter_empty,
  input  logic             flush_pending,
  output logic             idle,
  output logic             flush_ready
);

  localparam int FLUSH_QUIET = 5;
  localparam int IDLE_SETTLE = 7;

  logic             walker_idle_registered;
  logic [LANES-1:0] lane_idle_registered;
  logic             drain_busy;
  logic             idle_now;
  logic [2:0]       quiet_cycles;
  logic [2:0]       settle_cycles;

  // Partition flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_idle_registered <= 1'b0;
      lane_idle_registered <= '0;
    end else begin
      walker_idle_registered <= walker_idle;
      lane_idle_registered <= lane_idle;
    end
  end

  assign drain_busy = beat_taken || in_record || !walker_idle_registered || walker_emit || !emit_empty;
  assign idle_now = !enable && !drain_busy && lane_idle_registered == '1 && arbiter_empty && !flush_pending;

  // Quiet and settle counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      settle_cycles <= '0;
    end else begin
      if (drain_busy) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 3'(FLUSH_QUIET)) begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end
      if (!idle_now) begin
        settle_cycles <= '0;
      end else if (settle_cycles != 3'(IDLE_SETTLE)) begin
        settle_cycles <= settle_cycles + 3'd1;
      end
    end
  end

  assign flush_ready = quiet_cycles == 3'(FLUSH_QUIET);
  assign idle = settle_cycles == 3'(IDLE_SETTLE);

endmodule
