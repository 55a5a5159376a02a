// Multiply-add radix-4 Booth partial products

module ge_fma_booth (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [12:0][75:0] rows
);

  logic [24:0] digits;
  logic [11:0] negative;

  // Pad the multiplier for the digit windows
  assign digits = {multiplier, 1'b0};

  // Signed digits 0 to 11
  for (genvar row = 0; row < 12; row++) begin : g_signed_row
    logic       high;
    logic       middle;
    logic       low;
    logic       single;
    logic       double;
    logic [24:0] magnitude;
    logic [75:0] bits;

    assign high   = digits[2*row+2];
    assign middle = digits[2*row+1];
    assign low    = digits[2*row];
    assign single = middle ^ low;
    assign double = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[row] = high;

    // Select the multiple and invert it for a negative digit
    for (genvar column = 0; column < 25; column++) begin : g_column
      logic once;
      logic twice;

      if (column < 24) begin : g_once
        assign once = single & multiplicand[column];
      end else begin : g_no_once
        assign once = 1'b0;
      end
      if (column > 0) begin : g_twice
        assign twice = double & multiplicand[column-1];
      end else begin : g_no_twice
        assign twice = 1'b0;
      end
      assign magnitude[column] = (once | twice) ^ high;
    end

    // Replace the sign extension by constant ones, so the rows add up modulo 2**76
    if (row == 0) begin : g_first
      assign bits = 76'({~high, high, high, magnitude});
    end else if (row < 11) begin : g_middle
      assign bits = (76'({1'b1, ~high, magnitude}) << (2 * row)) | (76'(negative[row-1]) << (2 * row - 2));
    end else begin : g_last
      assign bits = {{28{1'b1}}, ~high, magnitude, 1'b0, negative[row-1], 20'd0};
    end
    assign rows[row] = bits;
  end

  // Digit 12 is zero or one, because the multiplier is unsigned
  assign rows[12] = {28'd0, multiplicand & {24{multiplier[23]}}, 1'b0, negative[11], 22'd0};

endmodule
