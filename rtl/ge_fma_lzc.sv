// Multiply-add leading-zero count

module ge_fma_lzc (
  input  logic [74:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  logic [127:0] padded;
  logic [254:0]      valid;
  logic [254:0][6:0] partial;

  // Pad to a power of two below the least significant bit
  assign padded = {value, 53'd0};

  // Leaves, most significant bit first
  for (genvar leaf = 0; leaf < 128; leaf++) begin : g_leaf
    assign valid[127+leaf]   = padded[127-leaf];
    assign partial[127+leaf] = 7'd0;
  end

  // Merge pairs up to the root
  for (genvar depth = 0; depth < 7; depth++) begin : g_depth
    for (genvar node = (1 << depth) - 1; node < (2 << depth) - 1; node++) begin : g_node
      assign valid[node]   = valid[2*node+1] | valid[2*node+2];
      assign partial[node] = valid[2*node+1] ? partial[2*node+1] : (partial[2*node+2] | 7'(1 << (6 - depth)));
    end
  end

  assign count = partial[0];
  assign zero  = ~valid[0];

endmodule
