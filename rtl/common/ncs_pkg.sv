// Hopeite-NCS shared constants
package ncs_pkg;

  // Leaf columns per lane
  localparam int COLUMNS = 6;

  localparam int LANES = 4;
  localparam int LEVEL_WIDTH = 5;
  localparam int NODES = 64;
  localparam int STACK_DEPTH = 16;

  // em_col value of a commit-only transfer
  localparam logic [3:0] COMMIT_ONLY_COL = 4'hF;

  // Column width codes
  localparam logic [2:0] WIDTH_1 = 3'd0;
  localparam logic [2:0] WIDTH_8 = 3'd1;
  localparam logic [2:0] WIDTH_16 = 3'd2;
  localparam logic [2:0] WIDTH_32 = 3'd3;
  localparam logic [2:0] WIDTH_64 = 3'd4;

endpackage
