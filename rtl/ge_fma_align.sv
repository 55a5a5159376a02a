// Multiply-add addend alignment

module ge_fma_align (
  input  logic [23:0] mantissa,
  input  logic [6:0]  shift,
  output logic [73:0] window,
  output logic        sticky
);

  logic [23:0] lost;

  // Place the addend at bits 73:50 and shift it down
  assign window = {mantissa, 50'd0} >> shift;

  // Collect the addend bits shifted below bit 0
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      lost[index] = mantissa[index] & (shift > 7'(50 + index));
    end
  end
  assign sticky = |lost;

endmodule
