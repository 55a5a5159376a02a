// Microword decode in the D stage

module ge_decode
  import ge_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic [63:0]          word,
  input  logic                 real_word,
  input  logic [2*LANES-1:0]   present,
  input  logic [4:0]           pair,
  input  logic [2:0]           stride,
  input  logic [LANES*8-1:0]   index,
  input  logic [LANES-1:0]     x5_write,
  input  logic [5:0]           x5_destination,
  input  logic [LANES-1:0]     w_write,
  input  logic [5:0]           w_destination,
  output logic [LANES-1:0]     active,
  output logic [LANES-1:0]     lane_write,
  output logic [LANES*6-1:0]   select_a,
  output logic [LANES*6-1:0]   select_b,
  output logic [LANES*6-1:0]   select_c,
  output logic [LANES-1:0]     index_load,
  output logic [2:0]           register_read_enable,
  output logic [LANES-1:0]     input_read_enable,
  output logic [5:0]           input_read_address,
  output logic                 constant_read_enable,
  output logic [7:0]           constant_read_row,
  output logic [5:0]           place
);

  logic             write_bit;
  logic [5:0]       register_a;
  logic [5:0]       register_b;
  logic [5:0]       register_c;
  logic [1:0]       source_a;
  logic [1:0]       source_b;
  logic [1:0]       source_c;
  logic             slot;
  logic [1:0]       in_beat;
  logic [7:0]       k_row;
  logic             k_indexed;
  logic [2:0]       mask;
  logic [1:0]       sfu;
  logic             emit_enable;
  logic [2:0]       emit_word;
  logic             any_active;
  logic             reads_input;
  logic             reads_constant;
  logic [7:0]       row_offset;

  // Fields
  assign write_bit = word[UW_WR];
  assign register_a = word[UW_RA_LSB +: 6];
  assign source_a = word[UW_SA_LSB +: 2];
  assign register_b = word[UW_RB_LSB +: 6];
  assign source_b = word[UW_SB_LSB +: 2];
  assign register_c = word[UW_RC_LSB +: 6];
  assign source_c = word[UW_SC_LSB +: 2];
  assign slot = word[UW_SLOT];
  assign in_beat = word[UW_IN_BEAT_LSB +: 2];
  assign k_row = word[UW_K_ROW_LSB +: 8];
  assign k_indexed = word[UW_K_INDEXED];
  assign mask = word[UW_MASK_LSB +: 3];
  assign sfu = word[UW_SFU_LSB +: 2];
  assign emit_enable = word[UW_EMIT_EN];
  assign emit_word = word[UW_EMIT_WORD_LSB +: 3];

  // Lane activity and register writes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    assign active[l] = real_word && mask[l] && present[LANES*slot + l];
    assign lane_write[l] = active[l] && write_bit && sfu == SFU_NONE;
    assign index_load[l] = active[l] && emit_enable && emit_word == EMIT_INDEX;

    // Operand selects, nearer producer first
    assign select_a[6*l +: 6] = operand_select(source_a, register_a, x5_write[l], w_write[l]);
    assign select_b[6*l +: 6] = operand_select(source_b, register_b, x5_write[l], w_write[l]);
    assign select_c[6*l +: 6] = operand_select(source_c, register_c, x5_write[l], w_write[l]);
  end

  // One-hot select: W, W2, register file, input element, constant element, special value
  function automatic logic [5:0] operand_select(
    input logic [1:0] source,
    input logic [5:0] register_number,
    input logic       x5_hit_lane,
    input logic       w_hit_lane
  );
    logic x5_hit;
    logic w_hit;
    x5_hit = x5_hit_lane && x5_destination == register_number;
    w_hit = w_hit_lane && w_destination == register_number;
    operand_select[0] = source == SRC_REG && x5_hit;
    operand_select[1] = source == SRC_REG && !x5_hit && w_hit;
    operand_select[2] = source == SRC_REG && !x5_hit && !w_hit;
    operand_select[3] = source == SRC_INPUT;
    operand_select[4] = source == SRC_CONST;
    operand_select[5] = source == SRC_SPECIAL;
  endfunction

  assign any_active = |active;

  // Register file reads
  assign register_read_enable[0] = any_active && source_a == SRC_REG;
  assign register_read_enable[1] = any_active && source_b == SRC_REG;
  assign register_read_enable[2] = any_active && source_c == SRC_REG;

  // Input buffer read at place * stride + beat
  assign reads_input = source_a == SRC_INPUT || source_b == SRC_INPUT || source_c == SRC_INPUT || emit_enable;
  assign place = {pair, slot};
  assign input_read_enable = active & {LANES{reads_input}};
  assign input_read_address = 6'(place * stride) + 6'(in_beat);

  // Constant read, indexed by the lowest lane of the mask
  assign reads_constant = source_a == SRC_CONST || source_b == SRC_CONST || source_c == SRC_CONST;
  assign constant_read_enable = any_active && reads_constant;
  assign constant_read_row = k_row + row_offset;

  always_comb begin
    row_offset = 8'd0;
    if (k_indexed) begin
      for (int l = LANES - 1; l >= 0; l--) begin
        if (mask[l]) begin
          row_offset = index[8*l +: 8];
        end
      end
    end
  end

endmodule
