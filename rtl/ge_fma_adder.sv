// Multiply-add compound adder

module ge_fma_adder (
  input  logic [74:0] first,
  input  logic [74:0] second,
  output logic [74:0] sum,
  output logic [74:0] sum_plus_one
);

  logic [74:0] half_sum;
  logic [74:0] group_generate;
  logic [74:0] group_propagate;

  assign half_sum = first ^ second;

  // Kogge-Stone prefix tree, giving the carry into every bit
  always_comb begin
    group_generate  = first & second;
    group_propagate = half_sum;
    for (int level = 0; level < 7; level++) begin
      group_generate  = group_generate | (group_propagate & (group_generate << (1 << level)));
      group_propagate = group_propagate & ((group_propagate << (1 << level)) | ((75'd1 << (1 << level)) - 75'd1));
    end
  end

  // Sums with carry-in zero and one
  assign sum          = half_sum ^ {group_generate[73:0], 1'b0};
  assign sum_plus_one = half_sum ^ {group_generate[73:0] | group_propagate[73:0], 1'b1};

endmodule
