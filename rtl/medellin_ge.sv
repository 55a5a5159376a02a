// Medellin-GE vertex geometry engine

module medellin_ge #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_en,

  // Vertex input
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,
  input  logic         vtx_last,

  // State input
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [7:0]   st_addr,
  input  logic [127:0] st_data,
  input  logic         st_last,

  // Vertex output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [13:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [13:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // Test
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                 core_rst_n;
  logic                 axi_clk;
  logic                 axi_domain_rst_n;
  logic                 sfu_clk;

  // AXI to core handshake
  logic                 request;
  logic                 request_write;
  logic [13:0]          request_address;
  logic [31:0]          request_data;
  logic [3:0]           request_strobe;
  logic                 acknowledge;
  logic [31:0]          response_data;
  logic [1:0]           response;
  logic                 irq_level;

  // Control registers
  logic                 run;
  logic [2:0]           stride;
  logic [9:0]           loop_start;
  logic [9:0]           loop_end;
  logic                 running;
  logic                 microcode_request;
  logic                 microcode_write;
  logic [9:0]           microcode_address;
  logic [63:0]          microcode_data;
  logic                 microcode_done;
  logic [63:0]          microcode_read_data;

  // Batches and buffers
  logic                 commit_waiting;
  logic                 draw_claim;
  logic                 between_draws;
  logic                 input_empty;
  logic                 output_empty;
  logic                 batch_ready;
  logic [LANES*7-1:0]   batch_count;
  logic                 batch_last;
  logic                 batch_swap;
  logic                 batch_take;
  logic                 batch_set;
  logic                 batch_release;
  logic [1:0]           set_free;
  logic                 record_accepted;
  logic                 draw_done;
  logic [LANES-1:0]     input_read_enable;
  logic                 input_read_set;
  logic [5:0]           input_read_address;
  logic [LANES*256-1:0] input_read_data;
  logic [LANES-1:0]     record_write;
  logic [LANES-1:0]     record_set;
  logic [LANES*6-1:0]   record_address;
  logic [LANES*256-1:0] record_data;

  // Constants
  logic                 bank_swap;
  logic                 constant_read_enable;
  logic [7:0]           constant_read_row;
  logic [1:0]           constant_read_element;
  logic [31:0]          constant_element;

  // Register file
  logic [2:0]           register_read_enable;
  logic [5:0]           register_read_address_a;
  logic [5:0]           register_read_address_b;
  logic [5:0]           register_read_address_c;
  logic [LANES*32-1:0]  register_data_a;
  logic [LANES*32-1:0]  register_data_b;
  logic [LANES*32-1:0]  register_data_c;
  logic                 write_conflict;

  // Lane control
  logic [LANES*6-1:0]   select_a;
  logic [LANES*6-1:0]   select_b;
  logic [LANES*6-1:0]   select_c;
  logic                 negate;
  logic [2:0]           element;
  logic [LANES-1:0]     index_load;
  logic [LANES*8-1:0]   index;
  logic [LANES-1:0]     lane_clock_enable;
  logic [LANES*32-1:0]  result;
  logic [LANES*32-1:0]  emit_data;
  logic [LANES*32-1:0]  sfu_operand;

  // Special-function unit
  logic                 sfu_issue;
  logic [1:0]           sfu_operation;
  logic [LANES-1:0]     sfu_lane_active;
  logic [5:0]           sfu_destination;
  logic                 sfu_write_valid;
  logic [LANES-1:0]     sfu_write_lane;
  logic [LANES-1:0]     sfu_write_lane_next;
  logic [5:0]           sfu_write_destination;
  logic [31:0]          sfu_write_data;
  logic                 sfu_busy;
  logic                 sfu_reset_hold;
  logic                 sfu_overlap;

  // W stage
  logic [LANES-1:0]     w_write;
  logic [LANES-1:0]     w_write_next;
  logic [5:0]           w_destination;
  logic [LANES-1:0]     w_valid;
  logic                 w_slot;
  logic [5:0]           w_place;
  logic                 w_output_set;
  logic                 w_out_enable;
  logic [2:0]           w_out_word;
  logic                 w_out_pack;
  logic                 w_emit_enable;
  logic [2:0]           w_emit_word;
  logic                 w_retire;

  // Resets
  ge_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  ge_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_domain_rst_n)
  );

  // AXI clock, clk gated by the bus phase
  ge_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

  // The bus phase is never high in two cycles running
  axi_clock_phase : assert property (@(posedge clk) disable iff (scan_mode || !core_rst_n) !(axi_clk_en && $past(axi_clk_en)));

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // AXI4-Lite slave
  ge_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_domain_rst_n),
    .core_in_reset   (!core_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response        (response),
    .irq_level       (irq_level),
    .irq             (irq)
  );

  // Core-domain registers
  ge_control_registers #(
    .LANES (LANES)
  ) u_control_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response            (response),
    .run                 (run),
    .stride              (stride),
    .loop_start          (loop_start),
    .loop_end            (loop_end),
    .microcode_request   (microcode_request),
    .microcode_write     (microcode_write),
    .microcode_address   (microcode_address),
    .microcode_data      (microcode_data),
    .microcode_done      (microcode_done),
    .microcode_read_data (microcode_read_data),
    .running             (running),
    .input_empty         (input_empty),
    .output_empty        (output_empty),
    .write_conflict      (write_conflict),
    .sfu_overlap         (sfu_overlap),
    .draw_done           (draw_done),
    .record_accepted     (record_accepted),
    .irq_level           (irq_level)
  );

  // Constant banks and state port
  ge_constant_bank u_constant_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_last        (st_last),
    .commit_waiting (commit_waiting),
    .draw_claim     (draw_claim),
    .between_draws  (between_draws),
    .input_empty    (input_empty),
    .bank_swap      (bank_swap),
    .read_enable    (constant_read_enable),
    .read_row       (constant_read_row),
    .read_element   (constant_read_element),
    .read_data      (constant_element)
  );

  // Vertex port and input buffers
  ge_vertex_in #(
    .LANES (LANES)
  ) u_vertex_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .stride         (stride),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .vtx_last       (vtx_last),
    .commit_waiting (commit_waiting),
    .draw_claim     (draw_claim),
    .between_draws  (between_draws),
    .input_empty    (input_empty),
    .batch_ready    (batch_ready),
    .batch_count    (batch_count),
    .batch_last     (batch_last),
    .batch_swap     (batch_swap),
    .batch_take     (batch_take),
    .batch_release  (batch_release),
    .read_enable    (input_read_enable),
    .read_set       (input_read_set),
    .read_address   (input_read_address),
    .read_data      (input_read_data)
  );

  // Sequencer
  ge_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .run                     (run),
    .stride                  (stride),
    .loop_start              (loop_start),
    .loop_end                (loop_end),
    .running                 (running),
    .microcode_request       (microcode_request),
    .microcode_write         (microcode_write),
    .microcode_address       (microcode_address),
    .microcode_data          (microcode_data),
    .microcode_done          (microcode_done),
    .microcode_read_data     (microcode_read_data),
    .batch_ready             (batch_ready),
    .batch_count             (batch_count),
    .batch_swap              (batch_swap),
    .set_free                (set_free),
    .batch_take              (batch_take),
    .batch_set               (batch_set),
    .batch_release           (batch_release),
    .bank_swap               (bank_swap),
    .constant_read_enable    (constant_read_enable),
    .constant_read_row       (constant_read_row),
    .constant_read_element   (constant_read_element),
    .input_read_enable       (input_read_enable),
    .input_read_set          (input_read_set),
    .input_read_address      (input_read_address),
    .register_read_enable    (register_read_enable),
    .register_read_address_a (register_read_address_a),
    .register_read_address_b (register_read_address_b),
    .register_read_address_c (register_read_address_c),
    .select_a                (select_a),
    .select_b                (select_b),
    .select_c                (select_c),
    .negate                  (negate),
    .element                 (element),
    .index_load              (index_load),
    .index                   (index),
    .lane_clock_enable       (lane_clock_enable),
    .sfu_issue               (sfu_issue),
    .sfu_operation           (sfu_operation),
    .sfu_lane_active         (sfu_lane_active),
    .sfu_destination         (sfu_destination),
    .sfu_busy                (sfu_busy),
    .w_write                 (w_write),
    .w_write_next            (w_write_next),
    .w_destination           (w_destination),
    .w_valid                 (w_valid),
    .w_slot                  (w_slot),
    .w_place                 (w_place),
    .w_output_set            (w_output_set),
    .w_out_enable            (w_out_enable),
    .w_out_word              (w_out_word),
    .w_out_pack              (w_out_pack),
    .w_emit_enable           (w_emit_enable),
    .w_emit_word             (w_emit_word),
    .w_retire                (w_retire)
  );

  // Register file
  ge_register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .read_enable           (register_read_enable),
    .read_address_a        (register_read_address_a),
    .read_address_b        (register_read_address_b),
    .read_address_c        (register_read_address_c),
    .read_data_a           (register_data_a),
    .read_data_b           (register_data_b),
    .read_data_c           (register_data_c),
    .w_write               (w_write),
    .w_write_next          (w_write_next),
    .w_destination         (w_destination),
    .w_data                (result),
    .sfu_write_valid       (sfu_write_valid),
    .sfu_write_lane        (sfu_write_lane),
    .sfu_write_lane_next   (sfu_write_lane_next),
    .sfu_write_destination (sfu_write_destination),
    .sfu_write_data        (sfu_write_data),
    .write_conflict        (write_conflict)
  );

  // Lanes with their clip testers and packers
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    ge_lane u_lane (
      .clk              (clk),
      .scan_mode        (scan_mode),
      .clock_enable     (lane_clock_enable[l]),
      .select_a         (select_a[6*l +: 6]),
      .select_b         (select_b[6*l +: 6]),
      .select_c         (select_c[6*l +: 6]),
      .negate           (negate),
      .element          (element),
      .index_load       (index_load[l]),
      .register_a       (register_data_a[32*l +: 32]),
      .register_b       (register_data_b[32*l +: 32]),
      .register_c       (register_data_c[32*l +: 32]),
      .input_beat       (input_read_data[256*l +: 256]),
      .constant_element (constant_element),
      .sfu_operand      (sfu_operand[32*l +: 32]),
      .index            (index[8*l +: 8]),
      .result           (result[32*l +: 32]),
      .emit_data        (emit_data[32*l +: 32])
    );

    ge_clip_pack u_clip_pack (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_mode      (scan_mode),
      .w_valid        (w_valid[l]),
      .w_slot         (w_slot),
      .w_place        (w_place),
      .w_output_set   (w_output_set),
      .w_result       (result[32*l +: 32]),
      .w_out_enable   (w_out_enable),
      .w_out_word     (w_out_word),
      .w_out_pack     (w_out_pack),
      .w_emit_enable  (w_emit_enable),
      .w_emit_word    (w_emit_word),
      .w_emit_data    (emit_data[32*l +: 32]),
      .w_retire       (w_retire),
      .record_write   (record_write[l]),
      .record_set     (record_set[l]),
      .record_address (record_address[6*l +: 6]),
      .record_data    (record_data[256*l +: 256])
    );
  end

  // Hold the SFU's clock gate open in reset, so that its valid bits clear. The enable takes a
  // registered copy of the reset, since the reset asserts asynchronously and would reach the gate's
  // latch in the middle of a cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sfu_reset_hold <= 1'b1;
    end else begin
      sfu_reset_hold <= 1'b0;
    end
  end

  // Special-function unit behind its own clock gate
  ge_clock_gate u_sfu_clock_gate (
    .clk         (clk),
    .enable      (sfu_issue || sfu_busy || sfu_reset_hold),
    .test_enable (scan_mode),
    .gated_clk   (sfu_clk)
  );

  ge_sfu #(
    .LANES (LANES)
  ) u_sfu (
    .clk               (sfu_clk),
    .rst_n             (core_rst_n),
    .issue             (sfu_issue),
    .operation         (sfu_operation),
    .lane_active       (sfu_lane_active),
    .destination       (sfu_destination),
    .operand           (sfu_operand),
    .write_valid       (sfu_write_valid),
    .write_lane        (sfu_write_lane),
    .write_lane_next   (sfu_write_lane_next),
    .write_destination (sfu_write_destination),
    .write_data        (sfu_write_data),
    .busy              (sfu_busy),
    .overlap           (sfu_overlap)
  );

  // Output buffers and port
  ge_vertex_out #(
    .LANES (LANES)
  ) u_vertex_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .record_write    (record_write),
    .record_set      (record_set),
    .record_address  (record_address),
    .record_data     (record_data),
    .batch_start     (batch_take),
    .batch_set       (batch_set),
    .batch_count     (batch_count),
    .batch_last      (batch_last),
    .set_free        (set_free),
    .output_empty    (output_empty),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .record_accepted (record_accepted),
    .draw_done       (draw_done)
  );

endmodule
