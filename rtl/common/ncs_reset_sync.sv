// Reset synchronizer, assertion and release both on clk
module ncs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  ncs_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (rst_n_sync)
  );

  // Scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
