// FP32 to unsigned normalized byte

module ge_unorm8 (
  input  logic [31:0] value,
  output logic [7:0]  code
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;
  logic [8:0]  product;
  logic [3:0]  shift;
  logic [8:0]  scaled;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign is_nan   = (exponent == 8'hff) & (fraction != 23'd0);

  // Scale the significand by 255 and keep the bits from the half bit up,
  // then align them for 2^-9 <= x < 1
  assign product = 9'(({1'b1, fraction, 8'd0} - {8'd0, 1'b1, fraction}) >> 23);
  assign shift   = 4'(8'd126 - exponent);
  assign scaled  = product >> shift;

  // Clamp, then round. Rounding half up is exact here, because the only tie
  // of 255x below 1 is x = 0.5, and 127.5 goes to the even 128 either way.
  always_comb begin
    if (is_nan || sign || exponent < 8'd118) begin
      code = 8'd0;
    end else if (exponent > 8'd126) begin
      code = 8'd255;
    end else begin
      code = scaled[8:1] + {7'd0, scaled[0]};
    end
  end

endmodule
