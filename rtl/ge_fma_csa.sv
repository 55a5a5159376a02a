// Multiply-add carry-save adder

module ge_fma_csa (
  input  logic [75:0] first,
  input  logic [75:0] second,
  input  logic [75:0] third,
  output logic [75:0] sum,
  output logic [75:0] carry
);

  logic [75:0] majority;

  assign sum      = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);

  // Drop the carry out of bit 75, because the datapath works modulo 2**76
  assign carry = {majority[74:0], 1'b0};

endmodule
