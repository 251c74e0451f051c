// Lowest set bit of a 64-bit vector, as one-hot and as index
module ncs_walker_lowest_one (
  input  logic [63:0] bits,
  output logic [63:0] first,
  output logic [5:0]  index,
  output logic        any
);

  // Prefix OR, log depth
  logic [63:0] below [0:6];

  assign below[0] = bits << 1;

  for (genvar s = 0; s < 6; s++) begin : g_prefix
    assign below[s + 1] = below[s] | (below[s] << (1 << s));
  end

  assign first = bits & ~below[6];
  assign any = |bits;

  for (genvar b = 0; b < 6; b++) begin : g_index
    logic [63:0] select;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign select[i] = first[i] && ((i >> b) & 1) == 1;
    end

    assign index[b] = |select;
  end

endmodule
