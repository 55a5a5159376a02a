// Multiply-add compound adder

module ge_fma_adder (
  input  logic [75:0] first,
  input  logic [75:0] second,
  output logic [75:0] sum,
  output logic [75:0] sum_plus_one
);

  logic [7:0][75:0] generate_level;
  logic [7:0][75:0] propagate_level;
  logic [75:0] half_sum;

  // Bit generate and propagate
  assign half_sum           = first ^ second;
  assign generate_level[0]  = first & second;
  assign propagate_level[0] = half_sum;

  // Kogge-Stone prefix tree
  for (genvar level = 0; level < 7; level++) begin : g_level
    localparam int Span = 1 << level;
    for (genvar position = 0; position < 76; position++) begin : g_position
      if (position >= Span) begin : g_merge
        assign generate_level[level+1][position]  = generate_level[level][position] | (propagate_level[level][position] & generate_level[level][position-Span]);
        assign propagate_level[level+1][position] = propagate_level[level][position] & propagate_level[level][position-Span];
      end else begin : g_pass
        assign generate_level[level+1][position]  = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end
    end
  end

  // Sums with carry-in zero and one
  assign sum          = half_sum ^ {generate_level[7][74:0], 1'b0};
  assign sum_plus_one = half_sum ^ {generate_level[7][74:0] | propagate_level[7][74:0], 1'b1};

endmodule
