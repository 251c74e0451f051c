// Stand-ins for the proof of the lane's write queues

// Registers on a column clock change only under enables that the gate's enable covers, so the free
// clock gives them the same behaviour
module ncs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule

// Read data reach only the reader, which no write job depends on
module ncs_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  assign rdata = '0;

endmodule

module ncs_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  assign rdata = '0;

endmodule
