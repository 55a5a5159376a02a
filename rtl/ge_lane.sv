// SIMD lane

module ge_lane
  import ge_pkg::*;
(
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         clock_enable,

  // D stage control
  input  logic [5:0]   select_a,
  input  logic [5:0]   select_b,
  input  logic [5:0]   select_c,
  input  logic         negate,
  input  logic [2:0]   element,
  input  logic         index_load,

  // R stage data
  input  logic [31:0]  register_a,
  input  logic [31:0]  register_b,
  input  logic [31:0]  register_c,
  input  logic [255:0] input_beat,
  input  logic [31:0]  constant_element,
  output logic [31:0]  sfu_operand,
  output logic [7:0]   index,

  // W stage data
  output logic [31:0]  result,
  output logic [31:0]  emit_data
);

  localparam int EMIT_STAGES = 6;

  logic        lane_clk;
  logic [5:0]  r_select_a;
  logic [5:0]  r_select_b;
  logic [5:0]  r_select_c;
  logic        r_negate;
  logic [2:0]  r_element;
  logic        r_index_load;
  logic [31:0] input_element;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] x_operand_a;
  logic [31:0] x_operand_b;
  logic [31:0] x_operand_c;
  logic        x_negate;
  logic [31:0] w2_result;
  logic [31:0] emit_element [EMIT_STAGES];

  ge_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // Register the D stage decisions
  always_ff @(posedge lane_clk) begin
    r_select_a <= select_a;
    r_select_b <= select_b;
    r_select_c <= select_c;
    r_negate <= negate;
    r_element <= element;
    r_index_load <= index_load;
  end

  // Pick the input element of the beat
  assign input_element = input_beat[32*r_element +: 32];

  // Operand select with bypass from W and W2
  ge_operand_select #(
    .SPECIAL (FP_ONE)
  ) u_select_a (
    .select           (r_select_a),
    .w_result         (result),
    .w2_result        (w2_result),
    .register_value   (register_a),
    .input_element    (input_element),
    .constant_element (constant_element),
    .operand          (operand_a)
  );

  ge_operand_select #(
    .SPECIAL (FP_ONE)
  ) u_select_b (
    .select           (r_select_b),
    .w_result         (result),
    .w2_result        (w2_result),
    .register_value   (register_b),
    .input_element    (input_element),
    .constant_element (constant_element),
    .operand          (operand_b)
  );

  ge_operand_select #(
    .SPECIAL (32'h0000_0000)
  ) u_select_c (
    .select           (r_select_c),
    .w_result         (result),
    .w2_result        (w2_result),
    .register_value   (register_c),
    .input_element    (input_element),
    .constant_element (constant_element),
    .operand          (operand_c)
  );

  assign sfu_operand = operand_a;

  // Operand registers
  always_ff @(posedge lane_clk) begin
    x_operand_a <= operand_a;
    x_operand_b <= operand_b;
    x_operand_c <= operand_c;
    x_negate <= r_negate;
  end

  // Index register for indexed constant reads
  always_ff @(posedge lane_clk) begin
    if (r_index_load) begin
      index <= input_element[7:0];
    end
  end

  // Multiply-add, X1 to X5, result in the W register
  ge_fma u_fma (
    .clk       (lane_clk),
    .operand_a (x_operand_a),
    .operand_b (x_operand_b),
    .operand_c (x_operand_c),
    .negate    (x_negate),
    .result    (result)
  );

  // W2 register
  always_ff @(posedge lane_clk) begin
    w2_result <= result;
  end

  // Carry the input element along to W for the record emit
  always_ff @(posedge lane_clk) begin
    emit_element[0] <= input_element;
    for (int s = 1; s < EMIT_STAGES; s++) begin
      emit_element[s] <= emit_element[s-1];
    end
  end

  assign emit_data = emit_element[EMIT_STAGES-1];

endmodule
