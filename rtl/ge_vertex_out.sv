// Output buffers and output port

module ge_vertex_out #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     record_write,
  input  logic [LANES-1:0]     record_set,
  input  logic [LANES*6-1:0]   record_address,
  input  logic [LANES*256-1:0] record_data,
  input  logic                 batch_start,
  input  logic                 batch_set,
  input  logic [LANES*7-1:0]   batch_count,
  input  logic                 batch_last,
  output logic [1:0]           set_free,
  output logic                 output_empty,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [255:0]         out_data,
  output logic                 out_last,
  output logic                 record_accepted,
  output logic                 draw_done
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [1:0]           set_active;
  logic [1:0]           set_reading;
  logic [6:0]           set_count [2][LANES];
  logic [1:0]           set_last;
  logic [6:0]           written [2][LANES];
  logic [255:0]         buffer_data [2][LANES];

  logic                 read_set;
  logic [LANE_BITS-1:0] read_lane;
  logic [5:0]           read_place;
  logic                 lane_end;
  logic [LANE_BITS-1:0] next_lane;
  logic [6:0]           next_place;
  logic                 read_final;
  logic                 read_available;
  logic                 read_blocked;
  logic                 read_issue;
  logic                 replay_blocked;
  logic                 replay_issue;
  logic                 buffer_read;
  logic                 buffer_read_set;
  logic [LANE_BITS-1:0] buffer_read_lane;
  logic [5:0]           buffer_read_place;

  logic                 fetch_valid;
  logic                 fetch_set;
  logic [LANE_BITS-1:0] fetch_lane;
  logic [5:0]           fetch_place;
  logic                 fetch_final;
  logic                 fetch_last;

  logic                 output_valid;
  logic                 output_load;
  logic                 fetch_lost;
  logic                 out_final;
  logic                 out_set;
  logic                 accept;
  logic                 batch_done;
  logic                 final_loaded;

  // Batches held in the output sets. A set stays active until its last
  // record is accepted, and is read until its last record is in the output
  // register, so that the next batch's reads never see the old one's counts.
  assign accept       = out_valid & out_ready;
  assign batch_done   = accept & out_final;
  assign final_loaded = output_load & fetch_valid & fetch_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_active  <= 2'b00;
      set_reading <= 2'b00;
    end else begin
      if (batch_start) begin
        set_active[batch_set]  <= 1'b1;
        set_reading[batch_set] <= 1'b1;
      end
      if (batch_done) begin
        set_active[out_set] <= 1'b0;
      end
      if (final_loaded) begin
        set_reading[fetch_set] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      for (int l = 0; l < LANES; l++) begin
        set_count[batch_set][l] <= batch_count[7*l +: 7];
      end
      set_last[batch_set] <= batch_last;
    end
  end

  assign set_free     = ~set_active;
  assign output_empty = ~|set_active;

  // Count the places written, which arrive in place order within a lane and set
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!rst_n || (batch_start && batch_set == 1'(s))) begin
          written[s][l] <= 7'd0;
        end else if (record_write[l] && record_set[l] == 1'(s)) begin
          written[s][l] <= written[s][l] + 7'd1;
        end
      end
    end
  end

  // Next vertex in input order
  assign lane_end   = read_lane == LANE_BITS'(LANES - 1);
  assign next_lane  = lane_end ? '0 : read_lane + LANE_BITS'(1);
  assign next_place = {1'b0, read_place} + 7'(lane_end);
  assign read_final = next_place == set_count[read_set][next_lane];

  // The output register takes out_ready directly, since a registered ready
  // alone cannot hold out_data and still send one beat per cycle. A fetched
  // record that the register cannot take is read again in the same cycle, so
  // that a record is fetched in every cycle of a stall. Only a record write to
  // that macro stops the second read, and the read pointer then steps back.
  assign output_load = out_ready | ~output_valid;
  assign fetch_lost  = fetch_valid & ~output_load;

  // Read the next record once it is written, and give way to a record write
  // on the same macro
  assign read_available = set_reading[read_set] & (written[read_set][read_lane] > {1'b0, read_place});
  assign read_blocked   = record_write[read_lane] & (record_set[read_lane] == read_set);
  assign read_issue     = read_available & ~read_blocked & ~fetch_lost;

  // Read the dropped record again
  assign replay_blocked = record_write[fetch_lane] & (record_set[fetch_lane] == fetch_set);
  assign replay_issue   = fetch_lost & ~replay_blocked;

  // Buffer read of this cycle
  assign buffer_read       = read_issue | replay_issue;
  assign buffer_read_set   = fetch_lost ? fetch_set : read_set;
  assign buffer_read_lane  = fetch_lost ? fetch_lane : read_lane;
  assign buffer_read_place = fetch_lost ? fetch_place : read_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_set    <= 1'b0;
      read_lane   <= '0;
      read_place  <= '0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= buffer_read;
      if (fetch_lost && replay_blocked) begin
        read_set   <= fetch_set;
        read_lane  <= fetch_lane;
        read_place <= fetch_place;
      end else if (read_issue && read_final) begin
        read_set   <= ~read_set;
        read_lane  <= '0;
        read_place <= '0;
      end else if (read_issue) begin
        read_lane  <= next_lane;
        read_place <= next_place[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetch_set   <= read_set;
      fetch_lane  <= read_lane;
      fetch_place <= read_place;
      fetch_final <= read_final;
      fetch_last  <= read_final & set_last[read_set];
    end
  end

  // Output buffers, record writes first
  for (genvar s = 0; s < 2; s++) begin : gen_set
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      logic write_select;
      logic read_select;

      assign write_select = record_write[l] & (record_set[l] == 1'(s));
      assign read_select  = buffer_read & (buffer_read_set == 1'(s)) & (buffer_read_lane == LANE_BITS'(l));

      ge_sram_64x256 u_output_buffer (
        .clk          (clk),
        .enable       (write_select | read_select),
        .write_enable (write_select),
        .address      (write_select ? record_address[6*l +: 6] : buffer_read_place),
        .write_data   (record_data[256*l +: 256]),
        .read_data    (buffer_data[s][l])
      );
    end
  end

  // Output register at the port. Like the ready outputs, out_valid is gated
  // by the reset, so that no beat leaves on the edge at which a reset asserts.
  assign out_valid = output_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      out_last     <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= fetch_valid;
      end
      if (output_load && fetch_valid) begin
        out_last <= fetch_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && fetch_valid) begin
      out_data  <= buffer_data[fetch_set][fetch_lane];
      out_final <= fetch_final;
      out_set   <= fetch_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_accepted <= 1'b0;
      draw_done       <= 1'b0;
    end else begin
      record_accepted <= accept;
      draw_done       <= accept & out_last;
    end
  end

endmodule
