// Microcode sequencer

module ge_sequencer
  import ge_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Control registers
  input  logic                 run,
  input  logic [2:0]           stride,
  input  logic [9:0]           loop_start,
  input  logic [9:0]           loop_end,
  output logic                 running,
  input  logic                 microcode_request,
  input  logic                 microcode_write,
  input  logic [9:0]           microcode_address,
  input  logic [63:0]          microcode_data,
  output logic                 microcode_done,
  output logic [63:0]          microcode_read_data,

  // Batches
  input  logic                 batch_ready,
  input  logic [LANES*7-1:0]   batch_count,
  input  logic                 batch_swap,
  input  logic [1:0]           set_free,
  output logic                 batch_take,
  output logic                 batch_set,
  output logic                 batch_release,

  // Constant bank
  output logic                 bank_swap,
  output logic                 constant_read_enable,
  output logic [7:0]           constant_read_row,
  output logic [1:0]           constant_read_element,

  // Input buffers
  output logic [LANES-1:0]     input_read_enable,
  output logic                 input_read_set,
  output logic [5:0]           input_read_address,

  // Register file reads
  output logic [2:0]           register_read_enable,
  output logic [5:0]           register_read_address_a,
  output logic [5:0]           register_read_address_b,
  output logic [5:0]           register_read_address_c,

  // Lane control in D
  output logic [LANES*6-1:0]   select_a,
  output logic [LANES*6-1:0]   select_b,
  output logic [LANES*6-1:0]   select_c,
  output logic                 negate,
  output logic [2:0]           element,
  output logic [LANES-1:0]     index_load,
  input  logic [LANES*8-1:0]   index,
  output logic [LANES-1:0]     lane_clock_enable,

  // Special-function unit in R
  output logic                 sfu_issue,
  output logic [1:0]           sfu_operation,
  output logic [LANES-1:0]     sfu_lane_active,
  output logic [5:0]           sfu_destination,
  input  logic                 sfu_busy,

  // W stage
  output logic [LANES-1:0]     w_write,
  output logic [LANES-1:0]     w_write_next,
  output logic [5:0]           w_destination,
  output logic [LANES-1:0]     w_valid,
  output logic                 w_slot,
  output logic [5:0]           w_place,
  output logic                 w_output_set,
  output logic                 w_out_enable,
  output logic [2:0]           w_out_word,
  output logic                 w_out_pack,
  output logic                 w_emit_enable,
  output logic [2:0]           w_emit_word,
  output logic                 w_retire
);

  // Stages R, X1 to X5 and W of the word control chain
  localparam int STAGE_R  = 0;
  localparam int STAGE_X5 = 5;
  localparam int STAGE_W  = 6;
  localparam int STAGES   = 7;
  localparam int RECORD_BITS = 18;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MEMORY,
    ACCESS_CAPTURE,
    ACCESS_DONE
  } access_state_t;

  logic [9:0]           pc;
  logic                 issue_valid;
  logic                 issue_real;
  logic [4:0]           issue_pair;
  logic [2*LANES-1:0]   issue_present;
  logic                 issue_set;
  logic                 issue_swap;
  logic                 issue_release;
  logic                 work_in_flight;
  access_state_t        access_state;
  logic                 access_load;
  logic                 access_memory;
  logic                 access_write;
  logic [3:0]           bank_enable;
  logic [63:0]          bank_data [4];
  logic                 f_valid;
  logic                 f_real;
  logic                 f_swap;
  logic                 f_release;
  logic [1:0]           f_bank;
  logic [4:0]           f_pair;
  logic [2*LANES-1:0]   f_present;
  logic                 f_set;
  logic [63:0]          instruction;
  logic                 d_valid;
  logic                 d_real;
  logic                 d_release;
  logic [4:0]           d_pair;
  logic [2*LANES-1:0]   d_present;
  logic                 d_set;
  logic [LANES-1:0]     d_active;
  logic [LANES-1:0]     d_write;
  logic [5:0]           d_place;
  logic [RECORD_BITS-1:0] d_record;
  logic                 r_release;
  logic                 r_write_bit;
  logic [1:0]           r_sfu;
  logic [STAGES-1:0]    stage_valid;
  logic [STAGES-1:0]    stage_real;
  logic [LANES-1:0]     stage_active [STAGES];
  logic [LANES-1:0]     stage_write [STAGES];
  logic [5:0]           stage_destination [STAGES];
  logic [RECORD_BITS-1:0] stage_record [STAGES];
  logic [LANES-1:0]     lane_busy;
  logic                 pipeline_busy;
  logic                 real_in_pipeline;

  // Program counter and iteration control
  ge_program_counter #(
    .LANES (LANES)
  ) u_program_counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .loop_start     (loop_start),
    .loop_end       (loop_end),
    .access_load    (access_load),
    .access_address (microcode_address),
    .batch_ready    (batch_ready),
    .batch_count    (batch_count),
    .batch_swap     (batch_swap),
    .set_free       (set_free),
    .work_in_flight (work_in_flight),
    .batch_take     (batch_take),
    .batch_set      (batch_set),
    .pc             (pc),
    .issue_valid    (issue_valid),
    .issue_real     (issue_real),
    .issue_pair     (issue_pair),
    .issue_present  (issue_present),
    .issue_set      (issue_set),
    .issue_swap     (issue_swap),
    .issue_release  (issue_release)
  );

  // Microcode access, requested only while the sequencer is stopped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_load) begin
            access_state <= ACCESS_MEMORY;
          end
        end
        ACCESS_MEMORY: begin
          if (microcode_write) begin
            access_state <= ACCESS_IDLE;
          end else begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: access_state <= ACCESS_DONE;
        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  assign access_load = access_state == ACCESS_IDLE && microcode_request;
  assign access_memory = access_state == ACCESS_MEMORY;

  // Write on the edge that also registers the acknowledge. Both follow the registered access state
  // alone, so a core reset asserting near that edge gives the write and OKAY, or neither.
  assign access_write = access_memory && microcode_write;
  assign microcode_done = access_write || access_state == ACCESS_DONE;
  assign microcode_read_data = instruction;

  // Microcode banks, enabled only on the addressed one
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_enable[b] = (issue_valid || access_memory) && pc[9:8] == b;

    ge_sram_256x64 u_microcode (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (access_write),
      .address      (pc[7:0]),
      .write_data   (microcode_data),
      .read_data    (bank_data[b])
    );
  end

  // F stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_real <= 1'b0;
      f_swap <= 1'b0;
      f_release <= 1'b0;
    end else begin
      f_valid <= issue_valid;
      f_real <= issue_real;
      f_swap <= issue_swap;
      f_release <= issue_release;
    end
  end

  always_ff @(posedge clk) begin
    f_bank <= pc[9:8];
    f_pair <= issue_pair;
    f_present <= issue_present;
    f_set <= issue_set;
  end

  assign bank_swap = f_swap;

  // Bank select into the instruction register
  always_ff @(posedge clk) begin
    instruction <= bank_data[f_bank];
  end

  // D stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_real <= 1'b0;
      d_release <= 1'b0;
    end else begin
      d_valid <= f_valid;
      d_real <= f_real;
      d_release <= f_release;
    end
  end

  always_ff @(posedge clk) begin
    d_pair <= f_pair;
    d_present <= f_present;
    d_set <= f_set;
  end

  ge_decode #(
    .LANES (LANES)
  ) u_decode (
    .word                 (instruction),
    .real_word            (d_real),
    .present              (d_present),
    .pair                 (d_pair),
    .stride               (stride),
    .index                (index),
    .x5_write             (stage_write[STAGE_X5]),
    .x5_destination       (stage_destination[STAGE_X5]),
    .w_write              (stage_write[STAGE_W]),
    .w_destination        (stage_destination[STAGE_W]),
    .active               (d_active),
    .lane_write           (d_write),
    .select_a             (select_a),
    .select_b             (select_b),
    .select_c             (select_c),
    .index_load           (index_load),
    .register_read_enable (register_read_enable),
    .input_read_enable    (input_read_enable),
    .input_read_address   (input_read_address),
    .constant_read_enable (constant_read_enable),
    .constant_read_row    (constant_read_row),
    .place                (d_place)
  );

  // Read addresses and word fields that leave in D
  assign register_read_address_a = instruction[UW_RA_LSB +: 6];
  assign register_read_address_b = instruction[UW_RB_LSB +: 6];
  assign register_read_address_c = instruction[UW_RC_LSB +: 6];
  assign constant_read_element = instruction[UW_K_ELEM_LSB +: 2];
  assign input_read_set = d_set;
  assign negate = instruction[UW_NEGATE];
  assign element = instruction[UW_IN_ELEM_LSB +: 3];

  // Record control that travels to W
  assign d_record = {
    instruction[UW_SLOT],
    d_place,
    d_set,
    instruction[UW_OUT_EN] && instruction[UW_SFU_LSB +: 2] == SFU_NONE,
    instruction[UW_OUT_WORD_LSB +: 3],
    instruction[UW_OUT_PACK],
    instruction[UW_EMIT_EN] && instruction[UW_EMIT_WORD_LSB +: 3] != EMIT_INDEX,
    instruction[UW_EMIT_WORD_LSB +: 3],
    instruction[UW_RETIRE]
  };

  // Word control chain from R to W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_release <= 1'b0;
      stage_valid <= '0;
      stage_real <= '0;
      for (int s = 0; s < STAGES; s++) begin
        stage_active[s] <= '0;
        stage_write[s] <= '0;
      end
    end else begin
      r_release <= d_release;
      stage_valid <= {stage_valid[STAGES-2:0], d_valid};
      stage_real <= {stage_real[STAGES-2:0], d_real};
      stage_active[STAGE_R] <= d_active;
      stage_write[STAGE_R] <= d_write;
      for (int s = 1; s < STAGES; s++) begin
        stage_active[s] <= stage_active[s-1];
        stage_write[s] <= stage_write[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    r_write_bit <= instruction[UW_WR];
    r_sfu <= instruction[UW_SFU_LSB +: 2];
    stage_destination[STAGE_R] <= instruction[UW_DST_LSB +: 6];
    stage_record[STAGE_R] <= d_record;
    for (int s = 1; s < STAGES; s++) begin
      stage_destination[s] <= stage_destination[s-1];
      stage_record[s] <= stage_record[s-1];
    end
  end

  // Batch release once the last word has read the input buffer
  assign batch_release = r_release;

  // Special-function unit issue in R
  assign sfu_issue = r_sfu != SFU_NONE && |stage_active[STAGE_R];
  assign sfu_operation = r_sfu;
  assign sfu_lane_active = stage_active[STAGE_R] & {LANES{r_write_bit}};
  assign sfu_destination = stage_destination[STAGE_R];

  // W stage outputs
  assign w_write = stage_write[STAGE_W];
  assign w_write_next = stage_write[STAGE_X5];
  assign w_destination = stage_destination[STAGE_W];
  assign w_valid = stage_active[STAGE_W];
  assign {
    w_slot,
    w_place,
    w_output_set,
    w_out_enable,
    w_out_word,
    w_out_pack,
    w_emit_enable,
    w_emit_word,
    w_retire
  } = stage_record[STAGE_W];

  // Lane clock gates stay open while the lane holds an active word from D to W
  always_comb begin
    lane_busy = d_active;
    for (int s = 0; s < STAGES; s++) begin
      lane_busy = lane_busy | stage_active[s];
    end
  end

  assign lane_clock_enable = lane_busy;

  // Work in flight and running status
  assign pipeline_busy = issue_valid || f_valid || d_valid || |stage_valid;
  assign real_in_pipeline = issue_real || f_real || d_real || |stage_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_in_flight <= 1'b0;
      running <= 1'b0;
    end else begin
      work_in_flight <= real_in_pipeline || sfu_busy;
      running <= run || pipeline_busy || sfu_busy;
    end
  end

endmodule
