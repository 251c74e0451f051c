// Depth-stack loop and null fill. In one cycle the loop reads the parent entry of the
// step, decides whether the shallowest opened instance (or a repeated leaf) repeats the
// parent's last child, and writes the level and last child back over a range of depths.
// The step's nulls then leave one per cycle from a pending mask; the stack is left alone
// meanwhile, so the emit register reads each null's level from it directly.
module ncs_walker_loop (
  input  logic              clk,
  input  logic              rst,
  input  logic              ready,

  input  logic              step_valid,
  input  logic [1:0]        step_kind,
  input  logic              step_end_of_record,
  input  logic [5:0]        step_node,
  input  logic [63:0]       step_value,
  input  logic [1:0]        step_lane,
  input  logic [3:0]        step_column,
  input  logic [4:0]        step_def_level,
  input  logic [5:0]        step_low,
  input  logic [5:0]        step_high,
  input  logic              step_repeat_allowed,
  input  logic [4:0]        step_repeat_level,
  input  logic [15:0]       step_read_select,
  input  logic [15:0]       step_level_write,
  input  logic [15:0]       step_child_write,
  input  logic [63:0]       step_close_set,
  input  logic              step_null_valid,
  input  logic [5:0]        step_null_node,
  input  logic [63:0]       step_null_rest,
  output logic              take,

  input  logic [63:0]       node_is_leaf,
  input  logic [63:0][4:0]  node_depth,
  input  logic [63:0][4:0]  node_def_level,
  input  logic [63:0][5:0]  node_last,
  input  logic [63:0][1:0]  node_lane,
  input  logic [63:0][3:0]  node_column,

  output logic              out_valid,
  output logic              out_null,
  output logic              out_commit,
  output logic [1:0]        out_lane,
  output logic [3:0]        out_column,
  output logic [63:0]       out_value,
  output logic [4:0]        out_rep,
  output logic [4:0]        out_def,
  output logic [3:0]        out_depth,
  output logic [15:0][4:0]  levels,

  output logic              record_open,
  output logic              busy
);

  localparam logic [1:0] KIND_LEAF = 2'd1;
  localparam logic [3:0] COMMIT_ONLY_COLUMN = 4'hF;

  logic              pending_valid;
  logic [5:0]        pending_node;
  logic [63:0]       pending_mask;
  logic [63:0]       pending_close_set;
  logic              pending_end_of_record;
  logic              out_free;
  logic              null_step;

  assign out_free = !out_valid || ready;
  assign take = step_valid && !pending_valid && out_free;
  assign null_step = pending_valid && out_free;

  // Stack entries
  // Entry 0 is the root instance, whose level is always 0.
  logic [15:0][4:0] level;
  logic [15:0][5:0] child;
  logic [15:0]      child_valid;

  assign level[0] = 5'd0;
  assign levels = level;

  // Loop cycle
  logic [5:0] parent_child;
  logic       parent_child_valid;
  logic [4:0] parent_level;
  logic       repeats;
  logic [4:0] entry_level;

  for (genvar b = 0; b < 6; b++) begin : g_child_bit
    logic [15:0] bit_of_entry;

    for (genvar j = 0; j < 16; j++) begin : g_entry
      assign bit_of_entry[j] = child[j][b];
    end

    assign parent_child[b] = |(step_read_select & bit_of_entry);
  end

  for (genvar b = 0; b < 5; b++) begin : g_level_bit
    logic [15:0] bit_of_entry;

    for (genvar j = 0; j < 16; j++) begin : g_entry
      assign bit_of_entry[j] = level[j][b];
    end

    assign parent_level[b] = |(step_read_select & bit_of_entry);
  end

  assign parent_child_valid = |(step_read_select & child_valid);

  assign repeats = step_repeat_allowed && parent_child_valid && step_low <= parent_child && parent_child <= step_high;
  assign entry_level = repeats ? step_repeat_level : parent_level;

  // Write back
  for (genvar j = 1; j < 16; j++) begin : g_level
    always_ff @(posedge clk) begin
      if (take && step_level_write[j]) begin
        level[j] <= entry_level;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (take && step_child_write[j]) begin
        child[j] <= step_node;
      end
    end
  end

  // A record end forgets every last child, so the next record starts from fresh instances.
  always_ff @(posedge clk) begin
    if (rst) begin
      child_valid <= 16'd0;
    end else if (take) begin
      child_valid <= step_end_of_record ? 16'd0 : child_valid | step_child_write;
    end
  end

  // Null attributes
  // The first null of a step without a leaf comes from the lookup register, the rest
  // from the pending register.
  logic [5:0]  null_node;
  logic [63:0] null_close_set;
  logic [63:0] null_ancestors;
  logic [63:0] containing;
  logic [63:0] containing_reversed;
  logic [63:0] innermost_reversed;
  logic [63:0] innermost;
  logic [3:0]  null_depth;
  logic [4:0]  null_def;

  assign null_node = pending_valid ? pending_node : step_null_node;
  assign null_close_set = pending_valid ? pending_close_set : step_close_set;

  ncs_walker_ancestors u_null_ancestors (
    .node        (null_node),
    .node_is_leaf(node_is_leaf),
    .node_last   (node_last),
    .ancestors   (null_ancestors)
  );

  assign containing = null_ancestors & null_close_set;

  for (genvar m = 0; m < 64; m++) begin : g_reverse
    assign containing_reversed[m] = containing[63 - m];
    assign innermost[m] = innermost_reversed[63 - m];
  end

  ncs_walker_lowest_one u_innermost (
    .bits (containing_reversed),
    .first(innermost_reversed),
    .index(),
    .any  ()
  );

  // Groups sit at depth 15 or less, so bit 4 of the depth is not needed.
  for (genvar b = 0; b < 4; b++) begin : g_null_depth
    logic [63:0] depth_bit;

    for (genvar m = 0; m < 64; m++) begin : g_node
      assign depth_bit[m] = node_depth[m][b];
    end

    assign null_depth[b] = |(innermost & depth_bit);
  end

  for (genvar b = 0; b < 5; b++) begin : g_null_def
    logic [63:0] def_bit;

    for (genvar m = 0; m < 64; m++) begin : g_node
      assign def_bit[m] = node_def_level[m][b];
    end

    assign null_def[b] = |(innermost & def_bit);
  end

  // Next null
  logic [63:0] mask_source;
  logic [63:0] next_first;
  logic [5:0]  next_node;
  logic        next_valid;

  assign mask_source = pending_valid ? pending_mask : step_null_rest;

  ncs_walker_lowest_one u_next_null (
    .bits (mask_source),
    .first(next_first),
    .index(next_node),
    .any  (next_valid)
  );

  // Null sequencing
  logic leaf_step;

  assign leaf_step = step_kind == KIND_LEAF;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_mask <= 64'd0;
    end else if (take && leaf_step) begin
      pending_valid <= step_null_valid;
      pending_mask <= step_null_rest;
    end else if (take || null_step) begin
      pending_valid <= next_valid;
      pending_mask <= mask_source & ~next_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take && leaf_step) begin
      pending_node <= step_null_node;
    end else if (take || null_step) begin
      pending_node <= next_node;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_end_of_record <= 1'b0;
      pending_close_set <= 64'd0;
    end else if (take) begin
      pending_end_of_record <= step_end_of_record;
      pending_close_set <= step_close_set;
    end
  end

  // Loop output register
  logic emit_entry;
  logic emit_null;
  logic emit_commit_only;

  assign emit_entry = take && leaf_step;
  assign emit_null = (take && !leaf_step && step_null_valid) || null_step;
  assign emit_commit_only = take && !leaf_step && !step_null_valid && step_end_of_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (take || null_step) begin
      out_valid <= emit_entry || emit_null || emit_commit_only;
    end else if (ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_entry) begin
      out_null <= 1'b0;
      out_commit <= step_end_of_record && !step_null_valid;
      out_lane <= step_lane;
      out_column <= step_column;
      out_value <= step_value;
      out_rep <= entry_level;
      out_def <= step_def_level;
      out_depth <= 4'd0;
    end else if (emit_null) begin
      out_null <= 1'b1;
      out_commit <= (pending_valid ? pending_end_of_record : step_end_of_record) && !next_valid;
      out_lane <= node_lane[null_node];
      out_column <= node_column[null_node];
      out_value <= 64'd0;
      out_rep <= 5'd0;
      out_def <= null_def;
      out_depth <= null_depth;
    end else if (emit_commit_only) begin
      out_null <= 1'b0;
      out_commit <= 1'b1;
      out_lane <= 2'd0;
      out_column <= COMMIT_ONLY_COLUMN;
      out_value <= 64'd0;
      out_rep <= 5'd0;
      out_def <= 5'd0;
      out_depth <= 4'd0;
    end
  end

  // Record state
  always_ff @(posedge clk) begin
    if (rst) begin
      record_open <= 1'b0;
    end else if (take) begin
      record_open <= !step_end_of_record;
    end
  end

  assign busy = step_valid || pending_valid || out_valid;

  pending_has_head : assert property (@(posedge clk) disable iff (rst !== 1'b0) pending_mask == 64'd0 || pending_valid);
  null_is_leaf : assert property (@(posedge clk) disable iff (rst !== 1'b0) !pending_valid || node_is_leaf[pending_node]);

endmodule
