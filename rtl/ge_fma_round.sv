// Multiply-add rounding and result format

module ge_fma_round (
  input  logic [74:0] normalized,
  input  logic        sticky_in,
  input  logic        zero,
  input  logic        sign,
  input  logic [10:0] exponent,
  input  logic        special_nan,
  input  logic        special_infinity,
  input  logic        special_zero,
  input  logic        special_sign,
  output logic [31:0] result
);

  logic [23:0] mantissa;
  logic [23:0] mantissa_plus_one;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic        carry;
  logic [22:0] fraction;
  logic [10:0] exponent_plus_one;
  logic [10:0] final_exponent;
  logic        overflow;
  logic        underflow;

  // Round to nearest even at 24 bits
  assign mantissa          = normalized[74:51];
  assign round_bit         = normalized[50];
  assign sticky            = (|normalized[49:0]) | sticky_in;
  assign increment         = round_bit & (sticky | mantissa[0]);
  assign mantissa_plus_one = mantissa + 24'd1;
  assign carry             = increment & (&mantissa);
  assign fraction          = increment ? mantissa_plus_one[22:0] : mantissa[22:0];

  // Exponent after rounding, with overflow and flush to zero
  assign exponent_plus_one = exponent + 11'd1;
  assign final_exponent    = carry ? exponent_plus_one : exponent;
  assign overflow          = ~final_exponent[10] & (final_exponent >= 11'd255);
  assign underflow         = final_exponent[10] | (final_exponent == 11'd0);

  // Select the result
  always_comb begin
    if (special_nan) begin
      result = 32'h7fc0_0000;
    end else if (special_infinity) begin
      result = {special_sign, 8'hff, 23'd0};
    end else if (special_zero) begin
      result = {special_sign, 31'd0};
    end else if (zero) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, final_exponent[7:0], fraction};
    end
  end

endmodule
