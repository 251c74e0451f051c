// Schema lookup ahead of the depth-stack loop. It turns a buffered step into the loop's
// read select, write masks and compare bounds, and finds the step's nulls against the
// seen vector as it will stand when the step enters the loop. The seen vector and the
// set of open groups live here because only the loop's take changes them.
module ncs_walker_lookup (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [63:0]      in_value,
  input  logic [5:0]       in_node,
  input  logic [1:0]       in_kind,
  input  logic             in_end_of_record,
  input  logic             in_has_open,
  input  logic             in_has_close,
  input  logic [3:0]       in_open_depth,
  input  logic [3:0]       in_parent_depth,
  input  logic [3:0]       in_top_depth,
  input  logic [5:0]       in_open_group,
  input  logic [5:0]       in_open_group_last,
  input  logic [5:0]       in_close_group,
  input  logic [5:0]       in_close_group_last,
  output logic             in_pop,

  input  logic [63:0]      node_is_leaf,
  input  logic [63:0][1:0] node_repetition,
  input  logic [63:0][4:0] node_def_level,
  input  logic [63:0][4:0] node_rep_level,
  input  logic [63:0][5:0] node_last,
  input  logic [63:0][1:0] node_lane,
  input  logic [63:0][3:0] node_column,

  input  logic             take,

  output logic             step_valid,
  output logic [1:0]       step_kind,
  output logic             step_end_of_record,
  output logic [5:0]       step_node,
  output logic [63:0]      step_value,
  output logic [1:0]       step_lane,
  output logic [3:0]       step_column,
  output logic [4:0]       step_def_level,
  output logic [5:0]       step_low,
  output logic [5:0]       step_high,
  output logic             step_repeat_allowed,
  output logic [4:0]       step_repeat_level,
  output logic [15:0]      step_read_select,
  output logic [15:0]      step_level_write,
  output logic [15:0]      step_child_write,
  output logic [63:0]      step_close_set,
  output logic             step_null_valid,
  output logic [5:0]       step_null_node,
  output logic [63:0]      step_null_rest
);

  localparam logic [1:0] KIND_END = 2'd0;
  localparam logic [1:0] KIND_LEAF = 2'd1;
  localparam logic [1:0] REPEATED = 2'd2;

  logic        load;
  logic [63:0] step_seen_final;
  logic [63:0] step_open_after;

  assign load = in_valid && (!step_valid || take);
  assign in_pop = load;

  // Seen leaves and open groups
  logic [63:0] seen;
  logic [63:0] open_groups;
  logic [63:0] seen_now;
  logic [63:0] open_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 64'd0;
      open_groups <= 64'd1;
    end else if (take) begin
      seen <= step_end_of_record ? 64'd0 : step_seen_final;
      open_groups <= step_open_after;
    end
  end

  // The step ahead in the loop may enter it in this cycle, so use what it leaves behind.
  assign seen_now = take ? (step_end_of_record ? 64'd0 : step_seen_final) : seen;
  assign open_now = take ? step_open_after : open_groups;

  // Loop controls
  logic        is_leaf;
  logic        is_end;
  logic        group_repeated;
  logic        leaf_repeated;
  logic [15:0] read_select;
  logic [15:0] level_write;
  logic [15:0] child_write;

  assign is_leaf = in_kind == KIND_LEAF;
  assign is_end = in_kind == KIND_END;
  assign group_repeated = node_repetition[in_open_group] == REPEATED;
  assign leaf_repeated = is_leaf && node_repetition[in_node] == REPEATED;

  for (genvar j = 0; j < 16; j++) begin : g_depth
    assign read_select[j] = !is_end && in_parent_depth == 4'(j);
    assign level_write[j] = in_has_open && 4'(j) >= in_open_depth && 4'(j) <= in_top_depth;
    assign child_write[j] = !is_end && 4'(j) >= in_parent_depth && 4'(j) <= in_top_depth;
  end

  // Node masks
  logic [63:0] ancestors;
  logic [63:0] cleared;
  logic [63:0] own;
  logic [63:0] null_range;
  logic [63:0] close_set;
  logic [63:0] open_after;

  ncs_walker_ancestors u_ancestors (
    .node        (in_node),
    .node_is_leaf(node_is_leaf),
    .node_last   (node_last),
    .ancestors   (ancestors)
  );

  for (genvar m = 0; m < 64; m++) begin : g_node
    logic in_close_range;

    assign in_close_range = 6'(m) >= in_close_group && 6'(m) <= in_close_group_last;
    assign cleared[m] = in_has_open && 6'(m) >= in_open_group && 6'(m) <= in_open_group_last;
    assign own[m] = is_leaf && in_node == 6'(m);
    assign null_range[m] = in_has_close && node_is_leaf[m] && in_close_range;
    assign close_set[m] = is_end ? open_now[m] : in_has_close && ancestors[m] && 6'(m) >= in_close_group;
    assign open_after[m] = in_end_of_record ? m == 0 : ancestors[m] && !close_set[m];
  end

  // Nulls of the step
  logic [63:0] seen_after;
  logic [63:0] missing;
  logic [63:0] first_missing;
  logic [5:0]  first_missing_node;
  logic        any_missing;

  assign seen_after = (seen_now & ~cleared) | own;
  assign missing = null_range & ~seen_after;

  ncs_walker_lowest_one u_first_missing (
    .bits (missing),
    .first(first_missing),
    .index(first_missing_node),
    .any  (any_missing)
  );

  // Lookup register
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (load || take) begin
      step_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_kind <= in_kind;
      step_end_of_record <= in_end_of_record;
      step_node <= in_node;
      step_value <= in_value;
      step_lane <= node_lane[in_node];
      step_column <= node_column[in_node];
      step_def_level <= node_def_level[in_node];
      step_low <= in_has_open ? in_open_group : in_node;
      step_high <= in_has_open ? in_open_group_last : in_node;
      step_repeat_allowed <= in_has_open ? group_repeated : leaf_repeated;
      step_repeat_level <= in_has_open ? node_rep_level[in_open_group] : node_rep_level[in_node];
      step_read_select <= read_select;
      step_level_write <= level_write;
      step_child_write <= child_write;
      step_close_set <= close_set;
      step_null_valid <= any_missing;
      step_null_node <= first_missing_node;
      step_null_rest <= missing & ~first_missing;
      step_seen_final <= seen_after | null_range;
      step_open_after <= open_after;
    end
  end

endmodule
