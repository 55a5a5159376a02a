// Multiply-add leading-zero count

module ge_fma_lzc (
  input  logic [74:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  logic [127:0]      valid;
  logic [127:0][6:0] partial;

  // Merge pairs of nodes up a tree, most significant node first. Node n of a
  // level is built from nodes 2n and 2n+1 of the level below.
  always_comb begin
    valid   = {value, 53'd0};
    partial = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < 64; node++) begin
        if (node < (64 >> level)) begin
          if (valid[127-2*node]) begin
            partial[node] = partial[2*node];
          end else begin
            partial[node] = partial[2*node+1] | 7'(1 << level);
          end
          valid[127-node] = valid[127-2*node] | valid[126-2*node];
        end
      end
    end
  end

  assign count = partial[0];
  assign zero  = ~valid[127];

endmodule
