// Register port front end on reg_clk
// A request is taken from the pins into held address and data registers and passed to the core
// as a level, which the core answers with a level of its own. The front end raises reg_ack when
// that answer arrives, and starts no request while the core's answer is still high, so a request
// abandoned by a register reset is always seen through by the core before the next one.
module ncs_reg_front (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        request_level,
  output logic        request_we,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data
);

  logic acknowledge_seen;
  logic start;
  logic finish;

  // Acknowledge synchronizer
  ncs_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(reg_clk),
    .d  (acknowledge_level),
    .q  (acknowledge_seen)
  );

  assign start = reg_req && !reg_ack && !request_level && !acknowledge_seen;
  assign finish = request_level && acknowledge_seen && core_rst_n;

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end
      if (finish) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
      end
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held request, stable while the core may read it
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Read data, taken from the core's held response
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= response_data;
    end
  end

  // Handshake rules
  assert property (@(posedge reg_clk) disable iff (rst_n !== 1'b1) reg_ack && reg_req |=> reg_ack);
  assert property (@(posedge reg_clk) disable iff (rst_n !== 1'b1) reg_ack |=> $stable(reg_rdata) || !reg_ack);
  assert property (@(posedge reg_clk) disable iff (rst_n !== 1'b1) !(reg_ack && request_level));

endmodule
