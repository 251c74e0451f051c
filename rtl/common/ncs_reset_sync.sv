// Reset synchronizer, assertion and release both on clk
module ncs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;
  logic functional;

  ncs_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (rst_n_sync)
  );

  // Scan controls the reset straight from the pin. The bypass is built from
  // kit cells: synthesis made the mux an OA222 with its consensus term, through
  // which the raw reset reached every flop with test_mode low.
  INVx1_ASAP7_75t_L u_functional (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional),
    .B2(rst_n_sync),
    .Y (rst_n_out)
  );

endmodule
