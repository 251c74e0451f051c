// Step attributes that depend on the schema alone, found before the record buffer
module ncs_walker_prepare (
  input  logic [5:0]       node,
  input  logic [1:0]       kind,
  input  logic [3:0]       opens,
  input  logic [3:0]       closes,
  input  logic             end_of_record,

  input  logic [63:0]      node_is_leaf,
  input  logic [63:0][4:0] node_depth,
  input  logic [63:0][5:0] node_last,

  output logic             has_open,
  output logic             has_close,
  output logic [3:0]       open_depth,
  output logic [3:0]       parent_depth,
  output logic [3:0]       top_depth,
  output logic [5:0]       open_group,
  output logic [5:0]       open_group_last,
  output logic [5:0]       close_group,
  output logic [5:0]       close_group_last
);

  localparam logic [1:0] KIND_LEAF = 2'd1;
  localparam logic [1:0] KIND_GROUP = 2'd2;

  logic        is_leaf;
  logic        is_group;
  logic [4:0]  depth;
  logic [63:0] ancestors;

  assign is_leaf = kind == KIND_LEAF;
  assign is_group = kind == KIND_GROUP;
  assign depth = node_depth[node];

  ncs_walker_ancestors u_ancestors (
    .node        (node),
    .node_is_leaf(node_is_leaf),
    .node_last   (node_last),
    .ancestors   (ancestors)
  );

  // Depths of the stack range
  // Counts beyond the node's depth come only from a malformed record and are clamped below the root.
  logic [4:0] deepest_group;
  logic [4:0] opened_from;
  logic [4:0] closed_from;

  assign deepest_group = is_leaf ? depth - 5'd1 : depth;
  assign opened_from = (5'(opens) < depth) ? depth - 5'(opens) : 5'd1;
  assign closed_from = (end_of_record || 5'(closes) > depth) ? 5'd0 : depth - 5'(closes);

  assign has_open = (is_leaf && opens != 4'd0) || is_group;
  assign has_close = (is_leaf && (closes != 4'd0 || end_of_record)) || !is_leaf;
  assign top_depth = (is_leaf || is_group) ? deepest_group[3:0] : 4'd0;
  assign open_depth = opened_from[3:0];
  assign parent_depth = has_open ? opened_from[3:0] - 4'd1 : top_depth;

  // Shallowest opened and shallowest closed group on the path
  logic [63:0] open_select;
  logic [63:0] close_select;

  for (genvar m = 0; m < 64; m++) begin : g_select
    assign open_select[m] = ancestors[m] && node_depth[m] == opened_from;
    assign close_select[m] = ancestors[m] && node_depth[m] == closed_from;
  end

  for (genvar b = 0; b < 6; b++) begin : g_bit
    logic [63:0] index_bit;
    logic [63:0] last_bit;

    for (genvar m = 0; m < 64; m++) begin : g_node
      assign index_bit[m] = ((m >> b) & 1) == 1;
      assign last_bit[m] = node_last[m][b];
    end

    assign open_group[b] = |(open_select & index_bit);
    assign open_group_last[b] = |(open_select & last_bit);
    assign close_group[b] = |(close_select & index_bit);
    assign close_group_last[b] = |(close_select & last_bit);
  end

endmodule
