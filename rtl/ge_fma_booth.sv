// Multiply-add radix-4 Booth partial products

module ge_fma_booth (
  input  logic [23:0]       multiplicand,
  input  logic [23:0]       multiplier,
  output logic [12:0][74:0] rows
);

  logic [24:0] digits;
  logic [11:0] negative;

  // Pad the multiplier for the digit windows
  assign digits = {multiplier, 1'b0};

  // Signed digits 0 to 11
  for (genvar row = 0; row < 12; row++) begin : g_signed_row
    logic        high;
    logic        middle;
    logic        low;
    logic        single;
    logic        double;
    logic [24:0] magnitude;

    assign high   = digits[2*row+2];
    assign middle = digits[2*row+1];
    assign low    = digits[2*row];
    assign single = middle ^ low;
    assign double = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[row] = high;

    // Select the multiple and invert it for a negative digit
    assign magnitude = (({1'b0, multiplicand} & {25{single}}) | ({multiplicand, 1'b0} & {25{double}})) ^ {25{high}};

    // Replace the sign extension by constant ones, so the rows add up modulo 2**75
    if (row == 0) begin : g_first
      assign rows[row] = 75'({~high, high, high, magnitude});
    end else if (row < 11) begin : g_middle
      assign rows[row] = (75'({1'b1, ~high, magnitude}) << (2 * row)) | (75'(negative[row-1]) << (2 * row - 2));
    end else begin : g_last
      assign rows[row] = {{27{1'b1}}, ~high, magnitude, 1'b0, negative[row-1], 20'd0};
    end
  end

  // Digit 12 is zero or one, because the multiplier is unsigned
  assign rows[12] = {27'd0, multiplicand & {24{multiplier[23]}}, 1'b0, negative[11], 22'd0};

endmodule
