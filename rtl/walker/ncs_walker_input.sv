// Record input register, token decoder and step queue
module ncs_walker_input (
  input  logic         clk,
  input  logic         rst,

  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [255:0] rec_tdata,
  input  logic         rec_tlast,

  input  logic [63:0]  node_is_leaf,

  output logic         head_valid,
  output logic [63:0]  head_value,
  output logic [5:0]   head_node,
  output logic [1:0]   head_kind,
  output logic [3:0]   head_opens,
  output logic [3:0]   head_closes,
  output logic         head_end_of_record,
  input  logic         head_pop,

  output logic         error_reserved_kind,
  output logic         error_mismatch,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 6;
  localparam int STEP_BITS = 81;

  localparam logic [1:0] KIND_END = 2'd0;
  localparam logic [1:0] KIND_LEAF = 2'd1;
  localparam logic [1:0] KIND_GROUP = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Input register
  // Bits 127:80 of each slot are reserved and not kept.
  logic         beat_valid;
  logic [1:0][79:0] beat_token;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rec_tvalid && rec_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_tvalid && rec_tready) begin
      beat_token[0] <= rec_tdata[79:0];
      beat_token[1] <= rec_tdata[207:128];
      beat_last <= rec_tlast;
    end
  end

  // Slot decode
  logic [1:0]           slot_keep;
  logic [1:0]           slot_reserved;
  logic [1:0]           slot_mismatch;
  logic [1:0][79:0]     slot_token;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [5:0] node;
    logic [1:0] kind;
    logic       is_leaf;

    assign slot_token[s] = beat_token[s];
    assign node = slot_token[s][69:64];
    assign kind = slot_token[s][71:70];
    assign is_leaf = node_is_leaf[node];

    assign slot_reserved[s] = beat_valid && kind == KIND_RESERVED;
    assign slot_mismatch[s] = beat_valid && ((kind == KIND_LEAF && !is_leaf) || (kind == KIND_GROUP && is_leaf));
    assign slot_keep[s] = beat_valid && (kind == KIND_LEAF || kind == KIND_GROUP) && !slot_mismatch[s];
  end

  assign error_reserved_kind = |slot_reserved;
  assign error_mismatch = |slot_mismatch;

  // Steps of the beat, slot 0 first
  logic                 end_step;
  logic [1:0]           new_count;
  logic [STEP_BITS-1:0] new_first;
  logic [STEP_BITS-1:0] new_second;
  logic [79:0]          first_token;

  assign end_step = beat_valid && beat_last && slot_keep == 2'b00;
  assign new_count = end_step ? 2'd1 : 2'(slot_keep[0]) + 2'(slot_keep[1]);
  assign first_token = slot_keep[0] ? slot_token[0] : slot_token[1];

  // The record end rides on the last step that the beat keeps
  always_comb begin
    if (end_step) begin
      new_first = {1'b1, 4'd0, 4'd0, KIND_END, 6'd0, 64'd0};
    end else begin
      new_first = {beat_last && slot_keep != 2'b11, first_token[79:72], first_token[71:70], first_token[69:64], first_token[63:0]};
    end
  end

  assign new_second = {beat_last, slot_token[1][79:72], slot_token[1][71:70], slot_token[1][69:64], slot_token[1][63:0]};

  // Step queue, head at entry 0
  logic [STEP_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0]           count;
  logic [2:0]           count_after_pop;
  logic [2:0]           count_next;
  logic                 pop;

  assign pop = head_pop && count != 3'd0;
  assign count_after_pop = count - 3'(pop);
  assign count_next = count_after_pop + 3'(new_count);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (new_count != 2'd0 && 3'(i) == count_after_pop) begin
        queue[i] <= new_first;
      end else if (new_count == 2'd2 && 3'(i) == count_after_pop + 3'd1) begin
        queue[i] <= new_second;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_value = queue[0][63:0];
  assign head_node = queue[0][69:64];
  assign head_kind = queue[0][71:70];
  assign head_opens = queue[0][75:72];
  assign head_closes = queue[0][79:76];
  assign head_end_of_record = queue[0][80];

  // Ready for a beat
  // The beat taken at this edge is not decoded yet, so it counts as two steps.
  logic [3:0] steps_promised;
  logic       ready_next;

  assign steps_promised = 4'(count_next) + (rec_tready ? 4'd2 : 4'd0) + 4'd2;
  assign ready_next = new_count != 2'd2 && steps_promised <= 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_tready <= 1'b0;
    end else begin
      rec_tready <= ready_next;
    end
  end

  assign busy = beat_valid || count != 3'd0;

  no_queue_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) 4'(count_after_pop) + 4'(new_count) <= 4'(QUEUE_DEPTH));

endmodule
