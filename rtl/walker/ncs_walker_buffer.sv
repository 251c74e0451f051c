// Record buffer: a 512-step FIFO over two single-port SRAM banks with a cut-through path.
// Steps alternate between the even and odd bank, so a read and a write can both go in
// one cycle unless they meet on one bank; the write then waits in the step queue. When
// the SRAMs hold nothing, a step goes straight into the three-entry output queue.
module ncs_walker_buffer (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [63:0]      in_value,
  input  logic [5:0]       in_node,
  input  logic [1:0]       in_kind,
  input  logic [3:0]       in_opens,
  input  logic [3:0]       in_closes,
  input  logic             in_end_of_record,
  output logic             in_pop,

  input  logic [63:0]      node_is_leaf,
  input  logic [63:0][4:0] node_depth,
  input  logic [63:0][5:0] node_last,

  output logic             out_valid,
  output logic [63:0]      out_value,
  output logic [5:0]       out_node,
  output logic [1:0]       out_kind,
  output logic             out_end_of_record,
  output logic             out_has_open,
  output logic             out_has_close,
  output logic [3:0]       out_open_depth,
  output logic [3:0]       out_parent_depth,
  output logic [3:0]       out_top_depth,
  output logic [5:0]       out_open_group,
  output logic [5:0]       out_open_group_last,
  output logic [5:0]       out_close_group,
  output logic [5:0]       out_close_group_last,
  input  logic             out_pop,

  output logic             busy
);

  localparam int OUTPUT_DEPTH = 3;
  localparam int STEP_BITS = 111;
  localparam logic [9:0] CAPACITY = 10'd512;

  // Schema attributes of the step
  logic       has_open;
  logic       has_close;
  logic [3:0] open_depth;
  logic [3:0] parent_depth;
  logic [3:0] top_depth;
  logic [5:0] open_group;
  logic [5:0] open_group_last;
  logic [5:0] close_group;
  logic [5:0] close_group_last;

  ncs_walker_prepare u_prepare (
    .node            (in_node),
    .kind            (in_kind),
    .opens           (in_opens),
    .closes          (in_closes),
    .end_of_record   (in_end_of_record),
    .node_is_leaf    (node_is_leaf),
    .node_depth      (node_depth),
    .node_last       (node_last),
    .has_open        (has_open),
    .has_close       (has_close),
    .open_depth      (open_depth),
    .parent_depth    (parent_depth),
    .top_depth       (top_depth),
    .open_group      (open_group),
    .open_group_last (open_group_last),
    .close_group     (close_group),
    .close_group_last(close_group_last)
  );

  logic [STEP_BITS-1:0] in_step;

  assign in_step = {close_group_last, close_group, open_group_last, open_group, top_depth, parent_depth, open_depth, has_close, has_open, in_end_of_record, in_kind, in_node, in_value};

  // Pointers and occupancy
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] stored;
  logic       read_pending;
  logic       read_pending_bank;
  logic [1:0] output_count;

  logic       read_issue;
  logic       bypass;
  logic       write;

  assign read_issue = stored != 10'd0 && 2'(output_count + 2'(read_pending)) < 2'(OUTPUT_DEPTH);
  assign bypass = in_valid && stored == 10'd0 && !read_pending && output_count < 2'(OUTPUT_DEPTH);
  assign write = in_valid && !bypass && stored != CAPACITY && !(read_issue && read_pointer[0] == write_pointer[0]);
  assign in_pop = bypass || write;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      stored <= 10'd0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(write);
      read_pointer <= read_pointer + 9'(read_issue);
      stored <= stored + 10'(write) - 10'(read_issue);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_bank <= read_pointer[0];
    end
  end

  // Even and odd banks
  logic [1:0][127:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic [7:0] address;

    assign bank_read = read_issue && read_pointer[0] == 1'(b);
    assign bank_write = write && write_pointer[0] == 1'(b);
    assign address = bank_read ? read_pointer[8:1] : write_pointer[8:1];

    ncs_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (bank_read || bank_write),
      .we   (bank_write),
      .addr (address),
      .wdata({{(128 - STEP_BITS){1'b0}}, in_step}),
      .rdata(read_data[b])
    );

    no_bank_conflict : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bank_read && bank_write));
  end

  // Output queue, head at entry 0
  logic [STEP_BITS-1:0] queue [OUTPUT_DEPTH];
  logic [STEP_BITS-1:0] push_step;
  logic                 push;
  logic                 pop;
  logic [1:0]           count_after_pop;

  assign push = read_pending || bypass;
  assign push_step = read_pending ? read_data[read_pending_bank][STEP_BITS-1:0] : in_step;
  assign pop = out_pop && output_count != 2'd0;
  assign count_after_pop = output_count - 2'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (push && 2'(i) == count_after_pop) begin
        queue[i] <= push_step;
      end else if (pop && i < OUTPUT_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= 2'd0;
    end else begin
      output_count <= count_after_pop + 2'(push);
    end
  end

  assign out_valid = output_count != 2'd0;
  assign {out_close_group_last, out_close_group, out_open_group_last, out_open_group, out_top_depth, out_parent_depth, out_open_depth, out_has_close, out_has_open, out_end_of_record, out_kind, out_node, out_value} = queue[0];

  assign busy = stored != 10'd0 || read_pending || output_count != 2'd0;

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) stored <= CAPACITY && 3'(count_after_pop) + 3'(push) <= 3'(OUTPUT_DEPTH));

endmodule
