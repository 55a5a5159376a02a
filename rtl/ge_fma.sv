// FP32 fused multiply-add, five stages

module ge_fma (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic        negate,
  output logic [31:0] result
);

  // X1: unpack, classify, exponent difference, Booth rows and three CSA levels

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinity_a;
  logic        infinity_b;
  logic        infinity_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        product_sign;
  logic        subtract;
  logic        product_zero;
  logic        product_infinity;
  logic        special_nan;
  logic        special_infinity;
  logic        special_zero;
  logic        special_sign;
  logic [10:0] exponent_sum;
  logic [10:0] distance;
  logic        addend_on_top;
  logic [6:0]  shift;
  logic [10:0] top_exponent;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];

  // Read subnormal inputs as zero
  assign zero_a     = exponent_a == 8'h00;
  assign zero_b     = exponent_b == 8'h00;
  assign zero_c     = exponent_c == 8'h00;
  assign infinity_a = (exponent_a == 8'hff) & (operand_a[22:0] == 23'd0);
  assign infinity_b = (exponent_b == 8'hff) & (operand_b[22:0] == 23'd0);
  assign infinity_c = (exponent_c == 8'hff) & (operand_c[22:0] == 23'd0);
  assign nan_a      = (exponent_a == 8'hff) & (operand_a[22:0] != 23'd0);
  assign nan_b      = (exponent_b == 8'hff) & (operand_b[22:0] != 23'd0);
  assign nan_c      = (exponent_c == 8'hff) & (operand_c[22:0] != 23'd0);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, operand_a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, operand_b[22:0]};
  assign mantissa_c = zero_c ? 24'd0 : {1'b1, operand_c[22:0]};

  // Classify the special results
  assign product_sign     = operand_a[31] ^ operand_b[31] ^ negate;
  assign subtract         = product_sign ^ operand_c[31];
  assign product_zero     = zero_a | zero_b;
  assign product_infinity = infinity_a | infinity_b;
  assign special_nan      = nan_a | nan_b | nan_c | (product_infinity & product_zero) | (product_infinity & infinity_c & subtract);
  assign special_infinity = product_infinity | infinity_c;
  assign special_zero     = product_zero & zero_c;
  assign special_sign     = product_infinity ? product_sign : (infinity_c ? operand_c[31] : product_sign & operand_c[31]);

  // Place the addend against the product. Bit 0 of the 75-bit window is the
  // product's least significant bit, and an addend with a shift of zero sits at
  // bits 73:50. An addend larger than that is kept at the top, because the
  // product then only decides the rounding, which it still does from bits 47:0.
  assign exponent_sum  = {3'd0, exponent_a} + {3'd0, exponent_b};
  assign distance      = exponent_sum - {3'd0, exponent_c} - 11'd100;
  assign addend_on_top = product_zero | distance[10];
  assign shift         = addend_on_top ? 7'd0 : ((distance > 11'd74) ? 7'd74 : distance[6:0]);

  // Exponent of window bit 74. A zero addend with a negative distance also
  // takes the addend's reference, which is harmless because its product is
  // below 2**-152 and flushes to zero.
  assign top_exponent = addend_on_top ? ({3'd0, exponent_c} + 11'd1) : (exponent_sum - 11'd99);

  logic [12:0][74:0] booth_rows;
  logic [8:0][74:0]  level1;
  logic [5:0][74:0]  level2;
  logic [3:0][74:0]  level3;

  ge_fma_booth u_booth (
    .multiplicand (mantissa_a),
    .multiplier   (mantissa_b),
    .rows         (booth_rows)
  );

  // Reduce 13 rows to 4
  for (genvar group = 0; group < 4; group++) begin : g_level1
    ge_fma_csa u_csa (
      .first  (booth_rows[3*group]),
      .second (booth_rows[3*group+1]),
      .third  (booth_rows[3*group+2]),
      .sum    (level1[2*group]),
      .carry  (level1[2*group+1])
    );
  end
  assign level1[8] = booth_rows[12];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    ge_fma_csa u_csa (
      .first  (level1[3*group]),
      .second (level1[3*group+1]),
      .third  (level1[3*group+2]),
      .sum    (level2[2*group]),
      .carry  (level2[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    ge_fma_csa u_csa (
      .first  (level2[3*group]),
      .second (level2[3*group+1]),
      .third  (level2[3*group+2]),
      .sum    (level3[2*group]),
      .carry  (level3[2*group+1])
    );
  end

  logic [3:0][74:0] x1_rows;
  logic [23:0] x1_mantissa_c;
  logic [6:0]  x1_shift;
  logic [10:0] x1_exponent;
  logic        x1_product_sign;
  logic        x1_addend_sign;
  logic        x1_subtract;
  logic        x1_nan;
  logic        x1_infinity;
  logic        x1_zero;
  logic        x1_special_sign;

  always_ff @(posedge clk) begin
    x1_rows         <= level3;
    x1_mantissa_c   <= mantissa_c;
    x1_shift        <= shift;
    x1_exponent     <= top_exponent;
    x1_product_sign <= product_sign;
    x1_addend_sign  <= operand_c[31];
    x1_subtract     <= subtract;
    x1_nan          <= special_nan;
    x1_infinity     <= special_infinity;
    x1_zero         <= special_zero;
    x1_special_sign <= special_sign;
  end

  // X2: align the addend, finish the product and merge the two

  logic [73:0] window;
  logic        addend_sticky;
  logic [74:0] addend;
  logic [74:0] level4_sum;
  logic [74:0] level4_carry;
  logic [74:0] product_sum;
  logic [74:0] product_carry;
  logic [74:0] merged_sum;
  logic [74:0] merged_carry;

  ge_fma_align u_align (
    .mantissa (x1_mantissa_c),
    .shift    (x1_shift),
    .window   (window),
    .sticky   (addend_sticky)
  );

  // Invert the addend to subtract. The missing +1 is added in X3.
  assign addend = {1'b0, window} ^ {75{x1_subtract}};

  ge_fma_csa u_level4 (
    .first  (x1_rows[0]),
    .second (x1_rows[1]),
    .third  (x1_rows[2]),
    .sum    (level4_sum),
    .carry  (level4_carry)
  );

  ge_fma_csa u_level5 (
    .first  (level4_sum),
    .second (level4_carry),
    .third  (x1_rows[3]),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  ge_fma_csa u_merge (
    .first  (product_sum),
    .second (product_carry),
    .third  (addend),
    .sum    (merged_sum),
    .carry  (merged_carry)
  );

  logic [74:0] x2_sum;
  logic [74:0] x2_carry;
  logic        x2_sticky;
  logic [10:0] x2_exponent;
  logic        x2_product_sign;
  logic        x2_addend_sign;
  logic        x2_subtract;
  logic        x2_nan;
  logic        x2_infinity;
  logic        x2_zero;
  logic        x2_special_sign;

  always_ff @(posedge clk) begin
    x2_sum          <= merged_sum;
    x2_carry        <= merged_carry;
    x2_sticky       <= addend_sticky;
    x2_exponent     <= x1_exponent;
    x2_product_sign <= x1_product_sign;
    x2_addend_sign  <= x1_addend_sign;
    x2_subtract     <= x1_subtract;
    x2_nan          <= x1_nan;
    x2_infinity     <= x1_infinity;
    x2_zero         <= x1_zero;
    x2_special_sign <= x1_special_sign;
  end

  // X3: carry-propagate add and magnitude

  logic [74:0] total;
  logic [74:0] total_plus_one;
  logic        exact_difference;
  logic        negative;
  logic [74:0] magnitude;

  ge_fma_adder u_adder (
    .first        (x2_sum),
    .second       (x2_carry),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  // Take the magnitude of a difference, whose sign is bit 74 because its size
  // is below 2**74. With addend bits lost below the window, the difference is
  // positive and its +1 is left out, so that the lost part stays a positive
  // remainder in the sticky bit.
  assign exact_difference = x2_subtract & ~x2_sticky;
  assign negative         = exact_difference & total_plus_one[74];

  always_comb begin
    if (negative) begin
      magnitude = ~total;
    end else if (exact_difference) begin
      magnitude = total_plus_one;
    end else begin
      magnitude = total;
    end
  end

  logic [74:0] x3_magnitude;
  logic        x3_sticky;
  logic        x3_sign;
  logic [10:0] x3_exponent;
  logic        x3_nan;
  logic        x3_infinity;
  logic        x3_zero;
  logic        x3_special_sign;

  always_ff @(posedge clk) begin
    x3_magnitude    <= magnitude;
    x3_sticky       <= x2_sticky;
    x3_sign         <= negative ? x2_addend_sign : x2_product_sign;
    x3_exponent     <= x2_exponent;
    x3_nan          <= x2_nan;
    x3_infinity     <= x2_infinity;
    x3_zero         <= x2_zero;
    x3_special_sign <= x2_special_sign;
  end

  // X4: leading-zero count and normalization

  logic [6:0]  leading_zeros;
  logic        magnitude_zero;

  ge_fma_lzc u_lzc (
    .value (x3_magnitude),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  logic [74:0] x4_normalized;
  logic        x4_sticky;
  logic        x4_result_zero;
  logic        x4_sign;
  logic [10:0] x4_exponent;
  logic        x4_nan;
  logic        x4_infinity;
  logic        x4_zero;
  logic        x4_special_sign;

  always_ff @(posedge clk) begin
    x4_normalized   <= x3_magnitude << leading_zeros;
    x4_sticky       <= x3_sticky;
    x4_result_zero  <= magnitude_zero;
    x4_sign         <= x3_sign;
    x4_exponent     <= x3_exponent - {4'd0, leading_zeros};
    x4_nan          <= x3_nan;
    x4_infinity     <= x3_infinity;
    x4_zero         <= x3_zero;
    x4_special_sign <= x3_special_sign;
  end

  // X5: round, range and special results

  logic [31:0] rounded;

  ge_fma_round u_round (
    .normalized       (x4_normalized),
    .sticky_in        (x4_sticky),
    .zero             (x4_result_zero),
    .sign             (x4_sign),
    .exponent         (x4_exponent),
    .special_nan      (x4_nan),
    .special_infinity (x4_infinity),
    .special_zero     (x4_zero),
    .special_sign     (x4_special_sign),
    .result           (rounded)
  );

  always_ff @(posedge clk) begin
    result <= rounded;
  end

endmodule
