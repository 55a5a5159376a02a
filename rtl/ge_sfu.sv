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

  // Write pipeline: one lane bit per stage while that lane's result is to be written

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
  assign write_destination = stage_destination[STAGES-1];

  // Stage 1: select the lane, decode the operand

  logic [31:0] fed_operand;
  logic [7:0]  prepare_address;
  logic [19:0] prepare_offset;
  logic [8:0]  prepare_scale;
  logic [3:0]  prepare_special;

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

  logic [7:0]  decoded_address;
  logic [19:0] decoded_offset;
  logic [8:0]  decoded_scale;
  logic [3:0]  decoded_special;

  always_ff @(posedge clk) begin
    decoded_address <= prepare_address;
    decoded_offset  <= prepare_offset;
    decoded_scale   <= prepare_scale;
    decoded_special <= prepare_special;
  end

  // Stage 2: coefficient lookup

  logic [28:0] table_c0;
  logic [19:0] table_c1;
  logic [12:0] table_c2;

  ge_sfu_table u_table (
    .address (decoded_address),
    .c0      (table_c0),
    .c1      (table_c1),
    .c2      (table_c2)
  );

  logic [1:0]  lookup_table;
  logic [28:0] lookup_c0;
  logic [19:0] lookup_c1;
  logic [12:0] lookup_c2;
  logic [19:0] lookup_offset;
  logic [8:0]  lookup_scale;
  logic [3:0]  lookup_special;

  always_ff @(posedge clk) begin
    lookup_table   <= decoded_address[7:6];
    lookup_c0      <= table_c0;
    lookup_c1      <= table_c1;
    lookup_c2      <= table_c2;
    lookup_offset  <= decoded_offset;
    lookup_scale   <= decoded_scale;
    lookup_special <= decoded_special;
  end

  // Stage 3: slope c1 +/- c2 * d with 21 fraction bits, from the top 13 bits of d

  logic [25:0] curvature_product;
  logic [14:0] curvature;
  logic [21:0] slope;

  assign curvature_product = lookup_c2 * lookup_offset[19:7];
  assign curvature         = curvature_product[25:11];
  assign slope             = (lookup_table == 2'd3) ? {lookup_c1, 2'd0} + {7'd0, curvature}
                                                    : {lookup_c1, 2'd0} - {7'd0, curvature};

  logic [1:0]  sloped_table;
  logic [28:0] sloped_c0;
  logic [21:0] sloped_slope;
  logic [19:0] sloped_offset;
  logic [8:0]  sloped_scale;
  logic [3:0]  sloped_special;

  always_ff @(posedge clk) begin
    sloped_table   <= lookup_table;
    sloped_c0      <= lookup_c0;
    sloped_slope   <= slope;
    sloped_offset  <= lookup_offset;
    sloped_scale   <= lookup_scale;
    sloped_special <= lookup_special;
  end

  // Stage 4: slope times d, truncated to 28 fraction bits

  logic [41:0] full_product;

  assign full_product = sloped_slope * sloped_offset;

  logic [1:0]  product_table;
  logic [28:0] product_c0;
  logic [22:0] product_term;
  logic [8:0]  product_scale;
  logic [3:0]  product_special;

  always_ff @(posedge clk) begin
    product_table   <= sloped_table;
    product_c0      <= sloped_c0;
    product_term    <= full_product[41:19];
    product_scale   <= sloped_scale;
    product_special <= sloped_special;
  end

  // Stage 5: add c0 and, for log2, the exponent above the fraction; take the magnitude

  logic        sum_log2;
  logic [36:0] sum_base;
  logic [36:0] sum_value;
  logic [35:0] absolute_value;

  assign sum_log2       = product_table == 2'd2;
  assign sum_base       = sum_log2 ? {product_scale, product_c0[27:0]} : {8'd0, product_c0};
  assign sum_value      = (product_table[1] == 1'b0) ? sum_base - {14'd0, product_term}
                                                     : sum_base + {14'd0, product_term};
  assign absolute_value = sum_value[36] ? 36'(-sum_value) : sum_value[35:0];

  logic        magnitude_sign;
  logic [35:0] magnitude_value;
  logic [8:0]  magnitude_scale;
  logic [3:0]  magnitude_special;

  always_ff @(posedge clk) begin
    magnitude_sign    <= sum_value[36];
    magnitude_value   <= absolute_value;
    magnitude_scale   <= sum_log2 ? 9'd0 : product_scale;
    magnitude_special <= product_special;
  end

  // Stage 6: normalize and form the exponent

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

  // Stage 7: round half away from zero and pack; specials take over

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
