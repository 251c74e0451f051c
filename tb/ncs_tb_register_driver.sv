`timescale 1ns/1ps

// Register port requester and handshake checker
module ncs_tb_register_driver
  import ncs_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_TIMEOUT = 400;

  logic [47:0] lines [MAX_REG_LINES];

  // Values that the case wrote, by address
  logic [31:0] written [int];

  bit check_handshake = 0;
  bit core_reset_bypass = 0;
  bit abandon = 0;
  bit check_known = 0;
  int cycle = 0;
  int request_cycle = 0;
  int transfer_cycles = 0;

  // Samples of the last three reg_clk edges, newest in bit 0
  logic [2:0] core_reset_history = '0;
  logic [2:0] register_reset_history = '0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Handshake rules, checked at every edge on the values before it
  always @(posedge reg_clk) begin
    cycle++;
    if (check_known && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
    if (check_handshake) begin
      // A requester reset with the port drops reg_req before the block sees that reset
      if (reg_ack && !previous_ack && !previous_req && register_reset_history == 0 && reg_rst_n) begin
        fail("reg_ack rose without reg_req");
      end
      if (reg_ack && !previous_ack && core_reset_history[2]) begin
        fail("reg_ack rose while the core reset was asserted");
      end
      // With test_mode high the reg_clk copy of the core reset follows rst_n at once
      if (core_reset_bypass && reg_ack && !previous_ack && core_reset_history[0]) begin
        fail("reg_ack rose at a reg_clk edge with rst_n low in test mode");
      end
      if (!reg_ack && previous_ack && previous_req && register_reset_history == 0 && reg_rst_n) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && register_reset_history[2]) begin
        fail("reg_ack high in register reset");
      end
    end
    core_reset_history <= {core_reset_history[1:0], !rst_n};
    register_reset_history <= {register_reset_history[1:0], !reg_rst_n};
    previous_ack <= reg_ack;
    previous_req <= reg_req;
  end

  // Requests change, and acknowledges are sampled, at the falling edge, half a cycle away from the
  // block's edge; a task resumed at the rising edge would race the design in some simulators
  task automatic request(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input bit immediate = 0);
    if (!immediate) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    request_cycle = cycle;
  endtask

  task automatic wait_ack(output logic [31:0] read_data, output bit acknowledged);
    int waited;
    waited = 0;
    acknowledged = 1;
    read_data = '0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (abandon) begin
        acknowledged = 0;
        return;
      end
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", reg_addr));
        acknowledged = 0;
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (!reg_we && $isunknown(read_data)) begin
      fail($sformatf("reg_rdata unknown at address %h", reg_addr));
    end
  endtask

  task automatic finish_request();
    int waited;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (abandon) begin
        return;
      end
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high for address %h", reg_addr));
        return;
      end
    end while (reg_ack !== 1'b0);
    transfer_cycles = cycle - request_cycle;
  endtask

  // Drop the request at once, as a requester that is reset with the port
  task automatic drop_now();
    reg_req = 1'b0;
  endtask

  // Every access runs in one process, so that callers stay small
  bit command_pending = 0;
  bit command_write = 0;
  logic [11:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit command_immediate = 0;
  logic [31:0] command_result = '0;
  bit command_acknowledged = 0;

  initial begin
    forever begin
      wait (command_pending);
      request(command_write, command_address, command_data, command_immediate);
      wait_ack(command_result, command_acknowledged);
      if (command_acknowledged) begin
        finish_request();
      end
      command_pending = 0;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acknowledged,
                        input bit immediate = 0);
    command_write = write;
    command_address = address;
    command_data = data;
    command_immediate = immediate;
    command_pending = 1;
    wait (!command_pending);
    read_data = command_result;
    acknowledged = command_acknowledged;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit immediate = 0);
    logic [31:0] unused;
    bit acknowledged;
    access(1'b1, address, data, unused, acknowledged, immediate);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    access(1'b0, address, 32'h0, data, acknowledged);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  // Run regs.mem: writes, reads with expected values, end
  task automatic configure(input string case_name, input bit immediate = 0);
    logic [3:0] operation;
    logic [11:0] address;
    logic [31:0] data;
    bit first;

    for (int i = 0; i < MAX_REG_LINES; i++) begin
      lines[i] = {12{FILL_NIBBLE}};
    end
    $readmemh(case_path(case_name, "regs.mem"), lines);
    written.delete();

    first = immediate;
    for (int i = 0; i < MAX_REG_LINES; i++) begin
      operation = lines[i][47:44];
      address = lines[i][43:32];
      data = lines[i][31:0];
      if (operation == 4'hF) begin
        return;
      end else if (operation == 4'h1) begin
        write(address, data, first);
        written[int'(address)] = data;
      end else if (operation == 4'h2) begin
        read_expect(address, data, '1, $sformatf("%s: regs.mem line %0d", case_name, i));
      end else begin
        fail($sformatf("%s: regs.mem missing, unterminated or bad at line %0d", case_name, i));
        return;
      end
      first = 0;
    end
    fail($sformatf("%s: regs.mem has no end line", case_name));
  endtask

  // A register that the case wrote in the given address range
  function automatic int written_address(int low, int high);
    foreach (written[address]) begin
      if (address >= low && address <= high) begin
        return address;
      end
    end
    return -1;
  endfunction

endmodule
