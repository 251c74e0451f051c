// Record input gate: enable at record boundaries, core reset at the port
module ncs_record_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic enable,

  // Pins
  input  logic rec_tvalid,
  input  logic rec_tlast,
  output logic rec_tready,

  // Walker
  output logic walker_tvalid,
  input  logic walker_tready,

  output logic in_record,
  output logic beat_taken,
  output logic record_accepted
);

  logic gate;
  logic taken;
  logic in_record_next;

  // Both directions pass only while the gate flop is open; rec_tready stays a function of flops
  assign walker_tvalid = rec_tvalid && gate;
  assign rec_tready = walker_tready && gate;
  assign taken = rec_tvalid && rec_tready;
  assign in_record_next = taken ? !rec_tlast : in_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate <= 1'b0;
      in_record <= 1'b0;
      beat_taken <= 1'b0;
      record_accepted <= 1'b0;
    end else begin
      gate <= run && (enable || in_record_next);
      in_record <= in_record_next;
      beat_taken <= taken;
      record_accepted <= taken && rec_tlast;
    end
  end

endmodule
