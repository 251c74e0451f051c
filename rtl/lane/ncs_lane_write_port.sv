// Port of one lane memory: the column write mux, a three-deep write queue and the reader's slot.
// Every write job carries the slack of its oldest unwritten entry, and a job whose slack is zero is
// written in that cycle. Two jobs never reach zero together, because each takes its deadline from a
// different entry and the lane takes at most one entry per cycle. Queued words go next, then words of
// pages closed by a flush, and the reader gets the cycles left over.
module ncs_lane_write_port
  import ncs_pkg::*;
#(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic [COLUMNS-1:0]                    pack_due,
  input  logic [COLUMNS-1:0]                    pack_closed,
  input  logic [COLUMNS-1:0][ADDRESS_WIDTH-1:0] pack_address,
  input  logic [COLUMNS-1:0][63:0]              pack_word,
  output logic [COLUMNS-1:0]                    pack_grant,

  input  logic                                  push,
  input  logic [ADDRESS_WIDTH-1:0]              push_address,
  input  logic [63:0]                           push_word,
  input  logic [1:0]                            push_slack,

  input  logic                                  read_request,
  input  logic [ADDRESS_WIDTH-1:0]              read_address,
  output logic                                  read_grant,
  output logic                                  queue_empty,

  output logic                                  sram_enable,
  output logic                                  sram_write,
  output logic [ADDRESS_WIDTH-1:0]              sram_address,
  output logic [63:0]                           sram_data
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0]                    slot_valid;
  logic [DEPTH-1:0][1:0]               slot_slack;
  logic [DEPTH-1:0][ADDRESS_WIDTH-1:0] slot_address;
  logic [DEPTH-1:0][63:0]              slot_word;
  logic [DEPTH-1:0]                    slot_due;
  logic [DEPTH-1:0]                    slot_grant;
  logic [DEPTH-1:0]                    slot_free;
  logic [DEPTH-1:0]                    slot_push;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      slot_due[j] = slot_valid[j] && slot_slack[j] == 2'd0;
    end
  end

  // Priority: due job, queued word, flushed word, read
  always_comb begin
    pack_grant = '0;
    slot_grant = '0;
    read_grant = 1'b0;
    if (pack_due != '0) begin
      pack_grant = pack_due & (~pack_due + 1'b1);
    end else if (slot_due != '0) begin
      slot_grant = slot_due & (~slot_due + 1'b1);
    end else if (slot_valid != '0) begin
      slot_grant = slot_valid & (~slot_valid + 1'b1);
    end else if (pack_closed != '0) begin
      pack_grant = pack_closed & (~pack_closed + 1'b1);
    end else begin
      read_grant = read_request;
    end
  end

  // Write mux at the memory pins
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [63:0]              write_word;

  always_comb begin
    write_address = '0;
    write_word = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      write_address = write_address | ({ADDRESS_WIDTH{pack_grant[c]}} & pack_address[c]);
      write_word = write_word | ({64{pack_grant[c]}} & pack_word[c]);
    end
    for (int j = 0; j < DEPTH; j++) begin
      write_address = write_address | ({ADDRESS_WIDTH{slot_grant[j]}} & slot_address[j]);
      write_word = write_word | ({64{slot_grant[j]}} & slot_word[j]);
    end
  end

  assign sram_write = pack_grant != '0 || slot_grant != '0;
  assign sram_enable = sram_write || read_grant;
  assign sram_address = sram_write ? write_address : read_address;
  assign sram_data = write_word;

  // Write queue
  assign slot_free = ~slot_valid | slot_grant;
  assign slot_push = push ? (slot_free & (~slot_free + 1'b1)) : '0;
  assign queue_empty = slot_valid == '0;

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (reset) begin
        slot_valid[j] <= 1'b0;
      end else if (slot_push[j]) begin
        slot_valid[j] <= 1'b1;
      end else if (slot_grant[j]) begin
        slot_valid[j] <= 1'b0;
      end
      if (slot_push[j]) begin
        slot_slack[j] <= push_slack;
        slot_address[j] <= push_address;
        slot_word[j] <= push_word;
      end else if (slot_valid[j] && !slot_grant[j]) begin
        slot_slack[j] <= slot_slack[j] - 2'd1;
      end
    end
  end

  // Latency bound: every job is written by the cycle its slack runs out
  one_job_due : assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones({pack_due, slot_due}) <= 1);
  no_missed_deadline : assert property (@(posedge clk) disable iff (reset !== 1'b0) (pack_due & ~pack_grant) == '0 && (slot_due & ~slot_grant) == '0);
  no_queue_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !push || slot_free != '0);

endmodule
