// Emit register on the em_ stream
module ncs_walker_emit (
  input  logic             clk,
  input  logic             rst,
  input  logic             ready,

  input  logic             out_valid,
  input  logic             out_null,
  input  logic             out_commit,
  input  logic [1:0]       out_lane,
  input  logic [3:0]       out_column,
  input  logic [63:0]      out_value,
  input  logic [4:0]       out_rep,
  input  logic [4:0]       out_def,
  input  logic [3:0]       out_depth,
  input  logic [15:0][4:0] levels,

  output logic             em_valid,
  output logic [1:0]       em_lane,
  output logic [3:0]       em_col,
  output logic             em_null,
  output logic [63:0]      em_value,
  output logic [4:0]       em_rep,
  output logic [4:0]       em_def,
  output logic             em_commit
);

  logic send;

  assign send = out_valid && ready;

  // A null takes the level of the instance that ends, still held in the stack.
  logic [4:0] rep;

  assign rep = out_null ? levels[out_depth] : out_rep;

  always_ff @(posedge clk) begin
    if (rst) begin
      em_valid <= 1'b0;
      em_lane <= 2'd0;
      em_col <= 4'd0;
      em_null <= 1'b0;
      em_value <= 64'd0;
      em_rep <= 5'd0;
      em_def <= 5'd0;
      em_commit <= 1'b0;
    end else begin
      em_valid <= send;
      em_commit <= send && out_commit;
      if (send) begin
        em_lane <= out_lane;
        em_col <= out_column;
        em_null <= out_null;
        em_value <= out_value;
        em_rep <= rep;
        em_def <= out_def;
      end
    end
  end

  sent_only_when_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0) !em_valid || $past(ready));

endmodule
