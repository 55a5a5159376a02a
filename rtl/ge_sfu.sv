// Shared special-function unit

module ge_sfu
  import ge_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue,
  input  logic [1:0]            operation,
  input  logic [LANES-1:0]      lane_active,
  input  logic [5:0]            destination,
  input  logic [LANES*32-1:0]   operand,
  output logic                  write_valid,
  output logic [LANES-1:0]      write_lane,
  output logic [LANES-1:0]      write_lane_next,
  output logic [5:0]            write_destination,
  output logic [31:0]           write_data,
  output logic                  busy,
  output logic                  overlap
);

  localparam int STAGES = 7;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  // Issue acceptance and lane feed

  logic                 accept;
  logic                 feeding;
  logic [1:0]           feed_lane;
  logic                 feeding_next;
  logic [1:0]           feed_lane_next;
  logic [31:0]          held_operand [LANES];
  logic [LANES-1:0]     held_active;
  logic [5:0]           held_destination;
  logic [1:0]           held_operation;

  // Drop an issue that comes while an earlier one still has lanes to feed
  assign accept = issue & ~(feeding & (feed_lane != LAST_LANE));

  always_comb begin
    feeding_next   = feeding;
    feed_lane_next = feed_lane;
    if (accept) begin
      feeding_next   = 1'b1;
      feed_lane_next = 2'd0;
    end else if (feeding) begin
      feeding_next   = feed_lane != LAST_LANE;
      feed_lane_next = feed_lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding   <= 1'b0;
      feed_lane <= 2'd0;
      overlap   <= 1'b0;
    end else begin
      feeding   <= feeding_next;
      feed_lane <= feed_lane_next;
      overlap   <= issue & ~accept;
    end
  end

  // Capture every lane's operand at issue
  always_ff @(posedge clk) begin
    if (accept) begin
      held_active      <= lane_active;
      held_destination <= destination;
      held_operation   <= operation;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (accept) begin
        held_operand[lane] <= operand[32*lane +: 32];
      end
    end
  end

  // Carry one write bit per lane through the stages

  logic [LANES-1:0] stage_write       [STAGES];
  logic [5:0]       stage_destination [STAGES];
  logic [LANES-1:0] fed_write;
  logic             writes_ahead;

  always_comb begin
    fed_write = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      fed_write[lane] = feeding & (feed_lane == 2'(lane)) & held_active[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_write[stage] <= '0;
      end
    end else begin
      stage_write[0] <= fed_write;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_write[stage] <= stage_write[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_destination[0] <= held_destination;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_destination[stage] <= stage_destination[stage-1];
    end
  end

  // Keep the clock running while a lane is fed or a write is on its way out
  always_comb begin
    writes_ahead = |fed_write;
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      writes_ahead = writes_ahead | (|stage_write[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      busy        <= feeding_next | writes_ahead;
      write_valid <= |stage_write[STAGES-2];
    end
  end

  assign write_lane        = stage_write[STAGES-1];
  assign write_lane_next   = stage_write[STAGES-2];
  assign write_destination = stage_destination[STAGES-1];

  // Stage 1: select the lane, decode, read c2

  logic [31:0] fed_operand;
  logic [7:0]  prepare_address;
  logic [19:0] prepare_offset;
  logic [8:0]  prepare_scale;
  logic [3:0]  prepare_special;
  logic [12:0] table_c2;

  always_comb begin
    fed_operand = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (feed_lane == 2'(lane)) begin
        fed_operand = held_operand[lane];
      end
    end
  end

  ge_sfu_prepare u_prepare (
    .operation        (held_operation),
    .operand          (fed_operand),
    .address          (prepare_address),
    .offset           (prepare_offset),
    .scale            (prepare_scale),
    .special_nan      (prepare_special[3]),
    .special_infinity (prepare_special[2]),
    .special_zero     (prepare_special[1]),
    .special_negative (prepare_special[0])
  );

  ge_sfu_table u_curvature_table (
    .address (prepare_address),
    .c0      (),
    .c1      (),
    .c2      (table_c2)
  );

  logic [7:0]  decoded_address;
  logic [12:0] decoded_c2;
  logic [19:0] decoded_offset;
  logic [8:0]  decoded_scale;
  logic [3:0]  decoded_special;

  always_ff @(posedge clk) begin
    decoded_address <= prepare_address;
    decoded_c2      <= table_c2;
    decoded_offset  <= prepare_offset;
    decoded_scale   <= prepare_scale;
    decoded_special <= prepare_special;
  end

  // Stage 2: multiply c2 by the top of d, read c1

  logic [25:0] curvature_product;
  logic [19:0] table_c1;

  assign curvature_product = decoded_c2 * decoded_offset[19:7];

  ge_sfu_table u_slope_table (
    .address (decoded_address),
    .c0      (),
    .c1      (table_c1),
    .c2      ()
  );

  logic [7:0]  curved_address;
  logic [19:0] curved_c1;
  logic [14:0] curved_curvature;
  logic [19:0] curved_offset;
  logic [8:0]  curved_scale;
  logic [3:0]  curved_special;

  always_ff @(posedge clk) begin
    curved_address   <= decoded_address;
    curved_c1        <= table_c1;
    curved_curvature <= curvature_product[25:11];
    curved_offset    <= decoded_offset;
    curved_scale     <= decoded_scale;
    curved_special   <= decoded_special;
  end

  // Stage 3: form the slope

  logic [21:0] slope;

  assign slope = (curved_address[7:6] == 2'd3) ? {curved_c1, 2'd0} + {7'd0, curved_curvature}
                                               : {curved_c1, 2'd0} - {7'd0, curved_curvature};

  logic [7:0]  sloped_address;
  logic [21:0] sloped_slope;
  logic [19:0] sloped_offset;
  logic [8:0]  sloped_scale;
  logic [3:0]  sloped_special;

  always_ff @(posedge clk) begin
    sloped_address <= curved_address;
    sloped_slope   <= slope;
    sloped_offset  <= curved_offset;
    sloped_scale   <= curved_scale;
    sloped_special <= curved_special;
  end

  // Stage 4: multiply by d in two halves, read c0

  logic [31:0] high_product;
  logic [31:0] low_product;
  logic        sloped_log2;
  logic        sloped_negative;
  logic [28:0] table_c0;
  logic [36:0] base;

  assign high_product = sloped_slope * sloped_offset[19:10];
  assign low_product  = sloped_slope * sloped_offset[9:0];

  ge_sfu_table u_value_table (
    .address (sloped_address),
    .c0      (table_c0),
    .c1      (),
    .c2      ()
  );

  // Place c0 under the log2 exponent. A log2 result below 1 is summed as its
  // magnitude, so its base enters negated.
  assign sloped_log2     = sloped_address[7:6] == 2'd2;
  assign sloped_negative = sloped_log2 & sloped_scale[8];
  assign base            = sloped_log2 ? {sloped_scale, table_c0[27:0]} : {8'd0, table_c0};

  logic        product_negative;
  logic        product_subtract;
  logic [36:0] product_base;
  logic [31:0] product_high;
  logic [31:0] product_low;
  logic [8:0]  product_scale;
  logic [3:0]  product_special;

  always_ff @(posedge clk) begin
    product_negative <= sloped_negative;
    product_subtract <= sloped_negative | (sloped_address[7] == 1'b0);
    product_base     <= sloped_negative ? -base : base;
    product_high     <= high_product;
    product_low      <= low_product;
    product_scale    <= sloped_log2 ? 9'd0 : sloped_scale;
    product_special  <= sloped_special;
  end

  // Stage 5: add in carry-save form, truncate the magnitude.
  // A subtracted half product is inverted. The high half keeps its ten zero bits, so its
  // +2^10 and the low half's +1 go into the zero bits under c0.

  logic [55:0] base_operand;
  logic [55:0] high_operand;
  logic [55:0] low_operand;
  logic [55:0] partial_sum;
  logic [55:0] partial_carry;
  logic [55:0] total;

  assign base_operand  = {product_base, 8'd0, product_subtract, 9'd0, product_subtract};
  assign high_operand  = {{14'd0, product_high} ^ {46{product_subtract}}, 10'd0};
  assign low_operand   = {24'd0, product_low} ^ {56{product_subtract}};
  assign partial_sum   = base_operand ^ high_operand ^ low_operand;
  assign partial_carry = {(base_operand[54:0] & high_operand[54:0]) | (base_operand[54:0] & low_operand[54:0])
                          | (high_operand[54:0] & low_operand[54:0]), 1'b0};
  assign total         = partial_sum + partial_carry;

  logic        magnitude_sign;
  logic [35:0] magnitude_value;
  logic [8:0]  magnitude_scale;
  logic [3:0]  magnitude_special;

  always_ff @(posedge clk) begin
    magnitude_sign    <= product_negative;
    magnitude_value   <= total[54:19];
    magnitude_scale   <= product_scale;
    magnitude_special <= product_special;
  end

  // Stage 6: normalize, form the exponent

  logic [5:0]  leading_zeros;
  logic [35:0] normalized;
  logic [8:0]  biased_exponent;

  ge_sfu_leading_zeros u_leading_zeros (
    .value (magnitude_value),
    .count (leading_zeros)
  );

  assign normalized      = magnitude_value << leading_zeros;
  assign biased_exponent = 9'd134 - {3'd0, leading_zeros} + magnitude_scale;

  logic        normal_sign;
  logic [7:0]  normal_exponent;
  logic [22:0] normal_fraction;
  logic        normal_round;
  logic [3:0]  normal_special;

  always_ff @(posedge clk) begin
    normal_sign     <= magnitude_sign;
    normal_exponent <= biased_exponent[7:0];
    normal_fraction <= normalized[34:12];
    normal_round    <= normalized[11];
    normal_special  <= magnitude_special;
  end

  // Stage 7: round half away from zero, pack, apply specials

  logic [30:0] rounded;

  assign rounded = {normal_exponent, normal_fraction} + {30'd0, normal_round};

  always_ff @(posedge clk) begin
    if (normal_special[3]) begin
      write_data <= FP_QUIET_NAN;
    end else if (normal_special[2]) begin
      write_data <= {normal_special[0], 8'hff, 23'd0};
    end else if (normal_special[1]) begin
      write_data <= 32'd0;
    end else begin
      write_data <= {normal_sign, rounded};
    end
  end

endmodule
