// Clip code test against w

module ge_clip_test (
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  input  logic [31:0] w,
  output logic [5:0]  clip_codes
);

  logic [31:0] coordinate [3];
  logic        w_nan;
  logic        w_zero;

  assign coordinate[0] = x;
  assign coordinate[1] = y;
  assign coordinate[2] = z;

  // Classify w
  assign w_nan  = (w[30:23] == 8'hff) & (w[22:0] != 23'd0);
  assign w_zero = w[30:23] == 8'd0;

  for (genvar a = 0; a < 3; a++) begin : gen_axis
    logic nan;
    logic sign;
    logic zero;
    logic less;
    logic greater;
    logic below_w;
    logic above_minus_w;

    assign nan  = w_nan | ((coordinate[a][30:23] == 8'hff) & (coordinate[a][22:0] != 23'd0));
    assign sign = coordinate[a][31];
    assign zero = coordinate[a][30:23] == 8'd0;

    // Compare the magnitudes unflushed. Flushing only changes the order of
    // two operands that both have a zero exponent, and those compare equal.
    assign less    = coordinate[a][30:0] < w[30:0];
    assign greater = coordinate[a][30:0] > w[30:0];

    // Ordered compares c <= w and -c <= w, false on NaN
    always_comb begin
      if (w[31]) begin
        below_w       = sign & ~less;
        above_minus_w = ~sign & ~less;
      end else begin
        below_w       = sign | ~greater;
        above_minus_w = ~sign | ~greater;
      end
    end

    assign clip_codes[2*a]     = nan | ~(above_minus_w | (zero & w_zero));
    assign clip_codes[2*a + 1] = nan | ~(below_w | (zero & w_zero));
  end

endmodule
