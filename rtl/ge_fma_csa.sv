// Multiply-add carry-save adder

module ge_fma_csa (
  input  logic [74:0] first,
  input  logic [74:0] second,
  input  logic [74:0] third,
  output logic [74:0] sum,
  output logic [74:0] carry
);

  logic [74:0] majority;

  assign sum      = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);

  // Drop the carry out of bit 74, because the datapath works modulo 2**75
  assign carry = {majority[73:0], 1'b0};

endmodule
