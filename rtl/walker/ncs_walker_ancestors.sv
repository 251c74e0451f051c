// Group nodes whose subtree holds a given node, the node itself included
module ncs_walker_ancestors (
  input  logic [5:0]       node,
  input  logic [63:0]      node_is_leaf,
  input  logic [63:0][5:0] node_last,
  output logic [63:0]      ancestors
);

  for (genvar m = 0; m < 64; m++) begin : g_node
    assign ancestors[m] = !node_is_leaf[m] && (6'(m) <= node) && (node <= node_last[m]);
  end

endmodule
