// Special-function unit leading-zero count

module ge_sfu_leading_zeros (
  input  logic [35:0] value,
  output logic [5:0]  count
);

  logic [63:0] padded;
  logic        found   [127];
  logic [5:0]  partial [127];

  // Pad below the least significant bit to a power of two
  assign padded = {value, 28'd0};

  // Leaves, most significant bit first
  for (genvar leaf = 0; leaf < 64; leaf++) begin : g_leaf
    assign found[63+leaf]   = padded[63-leaf];
    assign partial[63+leaf] = 6'd0;
  end

  // Merge pairs up to the root
  for (genvar depth = 0; depth < 6; depth++) begin : g_depth
    for (genvar node = (1 << depth) - 1; node < (2 << depth) - 1; node++) begin : g_node
      assign found[node]   = found[2*node+1] | found[2*node+2];
      assign partial[node] = found[2*node+1] ? partial[2*node+1] : (partial[2*node+2] | 6'(1 << (5 - depth)));
    end
  end

  assign count = partial[0];

endmodule
