// Vertex input port and buffers

module ge_vertex_in #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic [2:0]           stride,
  input  logic                 vtx_valid,
  output logic                 vtx_ready,
  input  logic [255:0]         vtx_data,
  input  logic                 vtx_last,
  input  logic                 commit_waiting,
  output logic                 draw_claim,
  output logic                 between_draws,
  output logic                 input_empty,
  output logic                 batch_ready,
  output logic [LANES*7-1:0]   batch_count,
  output logic                 batch_last,
  output logic                 batch_swap,
  input  logic                 batch_take,
  input  logic                 batch_release,
  input  logic [LANES-1:0]     read_enable,
  input  logic                 read_set,
  input  logic [5:0]           read_address,
  output logic [LANES*256-1:0] read_data
);

  import ge_pkg::*;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  localparam logic [1:0] SET_FREE    = 2'd0;
  localparam logic [1:0] SET_FILLING = 2'd1;
  localparam logic [1:0] SET_CLOSED  = 2'd2;
  localparam logic [1:0] SET_TAKEN   = 2'd3;

  logic                 ready;
  logic                 input_clk;
  logic [255:0]         beat_data;
  logic                 beat_last;
  logic                 beat_valid;
  logic                 beat_fresh;
  logic                 beat_write;

  logic                 fill_set;
  logic [LANE_BITS-1:0] fill_lane;
  logic [1:0]           fill_beat;
  logic [5:0]           fill_place;
  logic [5:0]           fill_base;
  logic [5:0]           fill_address;
  logic                 vertex_end;
  logic                 lane_end;
  logic                 batch_full;
  logic                 batch_close;

  logic [1:0]           set_state [2];
  logic [1:0]           set_state_next [2];
  logic [LANES*7-1:0]   set_count [2];
  logic [1:0]           set_last;
  logic [1:0]           set_swap;
  logic                 next_set;
  logic                 release_set;
  logic                 fill_set_next;

  logic                 draw_open;
  logic                 swap_pending;
  logic                 read_set_delayed;
  logic [255:0]         buffer_data [2][LANES];

  // Hold the port beat while no set can take it
  ge_clock_gate u_input_clock_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= vtx_data;
    beat_last <= vtx_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_fresh <= 1'b0;
    end else begin
      beat_fresh <= ready & vtx_valid;
      if (ready) begin
        beat_valid <= vtx_valid;
      end
    end
  end

  // Ready is high exactly when the filling set has room, so a held beat is
  // always written in the cycle in which ready is high.
  assign vtx_ready  = ready & rst_n;
  assign beat_write = beat_valid & ready;

  // Batch fill position
  assign vertex_end  = fill_beat == 2'(stride - 3'd1);
  assign lane_end    = fill_lane == LANE_BITS'(LANES - 1);
  assign batch_full  = vertex_end & lane_end & (fill_place == 6'(lane_quota(stride) - 7'd1));
  assign batch_close = beat_write & (beat_last | batch_full);

  always_ff @(posedge clk) begin
    if (!rst_n || batch_close) begin
      fill_lane    <= '0;
      fill_beat    <= '0;
      fill_place   <= '0;
      fill_base    <= '0;
      fill_address <= '0;
    end else if (beat_write) begin
      if (vertex_end && lane_end) begin
        fill_lane    <= '0;
        fill_beat    <= '0;
        fill_place   <= fill_place + 6'd1;
        fill_base    <= fill_address + 6'd1;
        fill_address <= fill_address + 6'd1;
      end else if (vertex_end) begin
        fill_lane    <= fill_lane + LANE_BITS'(1);
        fill_beat    <= '0;
        fill_address <= fill_base;
      end else begin
        fill_beat    <= fill_beat + 2'd1;
        fill_address <= fill_address + 6'd1;
      end
    end
  end

  // Set states
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_state_next[s] = set_state[s];
      if (batch_release && release_set == 1'(s)) begin
        set_state_next[s] = SET_FREE;
      end
      if (batch_take && next_set == 1'(s)) begin
        set_state_next[s] = SET_TAKEN;
      end
      if (beat_write && fill_set == 1'(s)) begin
        set_state_next[s] = batch_close ? SET_CLOSED : SET_FILLING;
      end
    end
  end

  assign fill_set_next = fill_set ^ batch_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_state[0] <= SET_FREE;
      set_state[1] <= SET_FREE;
      fill_set     <= 1'b0;
      next_set     <= 1'b0;
      release_set  <= 1'b0;
      ready        <= 1'b0;
    end else begin
      set_state[0] <= set_state_next[0];
      set_state[1] <= set_state_next[1];
      fill_set     <= fill_set_next;
      next_set     <= next_set ^ batch_take;
      release_set  <= release_set ^ batch_release;
      ready        <= ~set_state_next[fill_set_next][1];
    end
  end

  // Record the closed batch
  always_ff @(posedge clk) begin
    if (batch_close) begin
      for (int l = 0; l < LANES; l++) begin
        set_count[fill_set][7*l +: 7] <= {1'b0, fill_place} + 7'(LANE_BITS'(l) <= fill_lane);
      end
      set_last[fill_set] <= beat_last;
      set_swap[fill_set] <= swap_pending | draw_claim;
    end
  end

  assign batch_ready = set_state[next_set] == SET_CLOSED;
  assign batch_count = set_count[next_set];
  assign batch_last  = set_last[next_set];
  assign batch_swap  = set_swap[next_set];

  // Draw boundaries and commit claims, in the order beats are accepted
  assign draw_claim    = beat_fresh & ~draw_open & commit_waiting;
  assign between_draws = ~draw_open & ~beat_valid;
  assign input_empty   = ~beat_valid & (set_state[0] == SET_FREE) & (set_state[1] == SET_FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_open    <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (beat_fresh) begin
        draw_open <= ~beat_last;
      end
      swap_pending <= (swap_pending | draw_claim) & ~batch_close;
    end
  end

  // Input buffers. The port writes a set only while it is free or filling,
  // and the lanes read it only while it is taken.
  always_ff @(posedge clk) begin
    read_set_delayed <= read_set;
  end

  for (genvar s = 0; s < 2; s++) begin : gen_set
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      logic write_select;
      logic read_select;

      assign write_select = beat_write & (fill_set == 1'(s)) & (fill_lane == LANE_BITS'(l));
      assign read_select  = read_enable[l] & (read_set == 1'(s));

      ge_sram_64x256 u_input_buffer (
        .clk          (clk),
        .enable       (write_select | read_select),
        .write_enable (write_select),
        .address      (set_state[s][1] ? read_address : fill_address),
        .write_data   (beat_data),
        .read_data    (buffer_data[s][l])
      );
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_read
    assign read_data[256*l +: 256] = buffer_data[read_set_delayed][l];
  end

endmodule
