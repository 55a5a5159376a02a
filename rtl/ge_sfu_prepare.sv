// Special-function unit operand decode

module ge_sfu_prepare
  import ge_pkg::*;
(
  input  logic [1:0]  operation,
  input  logic [31:0] operand,
  output logic [7:0]  address,
  output logic [19:0] offset,
  output logic [8:0]  scale,
  output logic        special_nan,
  output logic        special_infinity,
  output logic        special_zero,
  output logic        special_negative
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic        zero;
  logic        infinity;
  logic        nan;
  logic [8:0]  unbiased;
  logic        exp2_overflow;
  logic        exp2_underflow;
  logic [60:0] shifted;
  logic [32:0] magnitude;
  logic [33:0] fixed;

  assign sign     = operand[31];
  assign exponent = operand[30:23];
  assign mantissa = operand[22:0];

  // Classify, reading subnormals as zero
  assign zero     = exponent == 8'h00;
  assign infinity = (exponent == 8'hff) & (mantissa == 23'd0);
  assign nan      = (exponent == 8'hff) & (mantissa != 23'd0);
  assign unbiased = {1'b0, exponent} - 9'd127;

  // Range limits of exp2: x >= 128 and x < -126
  assign exp2_overflow  = ~sign & (exponent >= 8'd134);
  assign exp2_underflow = sign & ((exponent >= 8'd134) | ((exponent == 8'd133) & (mantissa > 23'h7c0000)));

  // Convert the exp2 operand to fixed point with 26 fraction bits. The shift is the exponent
  // less 96, which is {exponent[7], exponent[4:0]} in the range that matters. A negative operand
  // takes the ones' complement, one unit of 2^-26 low, to save the carry chain of a negation.
  assign shifted   = {37'd0, 1'b1, mantissa} << {exponent[7], exponent[4:0]};
  assign magnitude = (~exponent[7] & ~(exponent[6] & exponent[5])) ? 33'd0 : shifted[60:28];
  assign fixed     = sign ? ~{1'b0, magnitude} : {1'b0, magnitude};

  // Select the table segment, the offset in it and the result scale
  always_comb begin
    case (operation)
      SFU_EXP2: begin
        address = {2'd3, fixed[25:20]};
        offset  = fixed[19:0];
        scale   = {fixed[33], fixed[33:26]};
      end
      SFU_LOG2: begin
        address = {2'd2, mantissa[22:17]};
        offset  = {mantissa[16:0], 3'd0};
        scale   = unbiased;
      end
      default: begin
        address = {1'b0, unbiased[0], mantissa[22:17]};
        offset  = {mantissa[16:0], 3'd0};
        scale   = -{unbiased[8], unbiased[8:1]};
      end
    endcase
  end

  // Results that bypass the datapath
  always_comb begin
    special_nan      = nan;
    special_infinity = 1'b0;
    special_zero     = 1'b0;
    special_negative = 1'b0;
    case (operation)
      SFU_EXP2: begin
        special_infinity = exp2_overflow;
        special_zero     = exp2_underflow;
      end
      SFU_LOG2: begin
        special_nan      = nan | (sign & ~zero);
        special_infinity = zero | (~sign & infinity);
        special_zero     = (exponent == 8'd127) & (mantissa == 23'd0);
        special_negative = zero;
      end
      default: begin
        special_nan      = nan | (sign & ~zero);
        special_infinity = zero;
        special_zero     = ~sign & infinity;
        special_negative = sign & zero;
      end
    endcase
  end

endmodule
