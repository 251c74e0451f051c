// Reset synchronizers of the top and the core's run flag
module ncs_top_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_run,
  output logic register_rst_n,
  output logic core_rst_reg_n
);

  logic [1:0] run_stages;

  // Core reset in clk
  ncs_reset_sync u_core_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // Register port reset in reg_clk
  ncs_reset_sync u_register_sync (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // Copy of the core reset in reg_clk
  ncs_reset_sync u_core_copy_sync (
    .clk      (reg_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_reg_n)
  );

  // The partitions register core_rst_n once more, so they run one edge after the top.
  // core_run rises one edge after that, so nothing is offered to a partition still in reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_stages <= '0;
    end else begin
      run_stages <= {run_stages[0], 1'b1};
    end
  end

  assign core_run = run_stages[1];

endmodule
