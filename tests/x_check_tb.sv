// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module x_check_tb;

  localparam real PERIOD_NS = 1.25;
  localparam real SKEW_NS = PERIOD_NS / 4.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM_CYCLE = 8;
  localparam int BUS_WAIT_LIMIT = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int RECORD_WAIT_LIMIT = 20000;

  // Case replayed after the first reset, from tests/cases
  localparam string CASE = "tests/cases/commits";
  localparam int MICROCODE_WORDS = 1024;
  localparam int SETUP_LIMIT = 256;
  localparam int VERTEX_LIMIT = 4096;
  localparam int STATE_LIMIT = 1024;
  localparam int OUTPUT_LIMIT = 4096;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_AXI_STATUS = 14'h0004;
  localparam logic [13:0] ADDR_CONFIG = 14'h0010;
  localparam logic [13:0] ADDR_CTRL = 14'h0014;
  localparam logic [13:0] ADDR_STATUS = 14'h0018;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h001c;
  localparam logic [13:0] ADDR_STRIDE = 14'h0020;
  localparam logic [13:0] ADDR_LOOP_START = 14'h0024;
  localparam logic [13:0] ADDR_LOOP_END = 14'h0028;
  localparam logic [13:0] ADDR_VERTEX_COUNT = 14'h002c;
  localparam logic [13:0] ADDR_MICROCODE = 14'h2000;
  localparam logic [13:0] ADDR_UNMAPPED = 14'h0100;
  localparam logic [31:0] ID_VALUE = 32'h4d47_4501;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk_en = 1'b0;

  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [255:0] vtx_data = '0;
  logic vtx_last = 1'b0;
  logic st_valid = 1'b0;
  logic st_ready;
  logic [7:0] st_addr = '0;
  logic [127:0] st_data = '0;
  logic st_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic out_last;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int cycle = 0;
  int checks = 0;
  int unknowns = 0;
  int failures = 0;
  int reads = 0;
  int records = 0;
  int record_mismatches = 0;

  logic [63:0] case_microcode [MICROCODE_WORDS];
  logic [47:0] case_setup [SETUP_LIMIT];
  logic [259:0] case_vertex [VERTEX_LIMIT];
  logic [159:0] case_state [STATE_LIMIT];
  logic [259:0] case_output [OUTPUT_LIMIT];
  logic [31:0] case_meta [8];

  medellin_ge dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Drive the bus phase, high in every other cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_clk_en <= #(SKEW_NS) ~axi_clk_en;
  end

  // Count and report an output that holds an unknown bit
  task automatic check_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("x-check: %s is %0h in cycle %0d", name, value, cycle);
      end
    end
  endtask

  // Check the control outputs in the middle of every cycle, and data whose valid is high
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM_CYCLE) begin
      checks++;
      check_known("vtx_ready", 256'(vtx_ready));
      check_known("st_ready", 256'(st_ready));
      check_known("out_valid", 256'(out_valid));
      check_known("out_last", 256'(out_last));
      check_known("s_axi_awready", 256'(s_axi_awready));
      check_known("s_axi_wready", 256'(s_axi_wready));
      check_known("s_axi_bvalid", 256'(s_axi_bvalid));
      check_known("s_axi_bresp", 256'(s_axi_bresp));
      check_known("s_axi_arready", 256'(s_axi_arready));
      check_known("s_axi_rvalid", 256'(s_axi_rvalid));
      check_known("s_axi_rresp", 256'(s_axi_rresp));
      check_known("irq", 256'(irq));
      check_known("scan_out", 256'(scan_out));
      if (out_valid === 1'b1) begin
        check_known("out_data", out_data);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_known("s_axi_rdata", 256'(s_axi_rdata));
      end
    end
  end

  // Compare every record taken at the output port with the case
  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (records < OUTPUT_LIMIT && {out_last, out_data} !== case_output[records][256:0]) begin
        record_mismatches++;
        if (record_mismatches <= REPORT_LIMIT) begin
          $display("x-check: record %0d differs from the case", records);
        end
      end
      records++;
    end
  end

  // Wait for the next rising edge of the bus clock, then for the input skew
  task automatic bus_edge;
    do begin
      @(posedge clk);
    end while (axi_clk_en !== 1'b1);
    #(SKEW_NS);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(SKEW_NS);
  endtask

  // Read one register and check that the response completes
  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      bus_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < BUS_WAIT_LIMIT);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < BUS_WAIT_LIMIT) begin
      bus_edge();
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    bus_edge();
    s_axi_rready = 1'b0;
    reads++;
    if (waited >= BUS_WAIT_LIMIT) begin
      failures++;
      $display("x-check: read of %04h got no response in %0d bus cycles", address, BUS_WAIT_LIMIT);
    end else begin
      $display("x-check: read %04h gives %08h, response %0d", address, data, response);
    end
  endtask

  // Write one register and check that the response is OKAY
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input bit verbose);
    int waited;
    logic [1:0] response;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      bus_edge();
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < BUS_WAIT_LIMIT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < BUS_WAIT_LIMIT) begin
      bus_edge();
      waited++;
    end
    response = s_axi_bresp;
    bus_edge();
    s_axi_bready = 1'b0;
    if (waited >= BUS_WAIT_LIMIT || response !== 2'd0) begin
      failures++;
      $display("x-check: write of %04h gave response %0d after %0d bus cycles", address, response, waited);
    end else if (verbose) begin
      $display("x-check: write %04h with %08h, response %0d", address, data, response);
    end
  endtask

  // Load the case, its program and its setup writes, and set CTRL.RUN
  task automatic start_case;
    int loop_start;
    int loop_end;
    int written;
    $readmemh({CASE, ".meta.hex"}, case_meta);
    if ($isunknown(case_meta[2]) || case_meta[0] == 0 || case_meta[0] > VERTEX_LIMIT || case_meta[1] == 0 ||
        case_meta[1] > STATE_LIMIT || case_meta[2] == 0 || case_meta[2] > OUTPUT_LIMIT) begin
      failures++;
      $display("x-check: case %s could not be read", CASE);
      return;
    end
    $readmemh({CASE, ".ucode.hex"}, case_microcode);
    $readmemh({CASE, ".setup.hex"}, case_setup);
    $readmemh({CASE, ".vtx.hex"}, case_vertex, 0, case_meta[0] - 1);
    $readmemh({CASE, ".st.hex"}, case_state, 0, case_meta[1] - 1);
    $readmemh({CASE, ".out.hex"}, case_output, 0, case_meta[2] - 1);
    loop_start = 0;
    loop_end = 0;
    for (int index = 0; index < SETUP_LIMIT && case_setup[index][47:32] != 16'hffff; index++) begin
      if (case_setup[index][45:32] == ADDR_LOOP_START) begin
        loop_start = case_setup[index][9:0];
      end
      if (case_setup[index][45:32] == ADDR_LOOP_END) begin
        loop_end = case_setup[index][9:0];
      end
    end

    // Write the loop body and every other non-zero word, as a driver would
    written = 0;
    for (int index = 0; index < MICROCODE_WORDS; index++) begin
      if (case_microcode[index] != 0 ||
          (index - loop_start + MICROCODE_WORDS) % MICROCODE_WORDS <= (loop_end - loop_start + MICROCODE_WORDS) % MICROCODE_WORDS) begin
        axi_write(ADDR_MICROCODE + 14'(8 * index), case_microcode[index][31:0], 1'b0);
        axi_write(ADDR_MICROCODE + 14'(8 * index + 4), case_microcode[index][63:32], 1'b0);
        written++;
      end
    end
    for (int index = 0; index < SETUP_LIMIT && case_setup[index][47:32] != 16'hffff; index++) begin
      axi_write(case_setup[index][45:32], case_setup[index][31:0], 1'b1);
    end
    axi_write(ADDR_CTRL, 32'h1, 1'b1);
    $display("x-check: case %s, %0d microcode words, %0d vertex beats, %0d state beats, %0d records", CASE, written,
             case_meta[0], case_meta[1], case_meta[2]);
  endtask

  // Offer the vertex and state beats in the case's order, and wait for the records
  task automatic drive_case;
    int vertex_taken;
    int state_taken;
    int waited;
    bit state_turn;
    vertex_taken = 0;
    state_taken = 0;
    while (vertex_taken < case_meta[0] || state_taken < case_meta[1]) begin
      state_turn = state_taken < case_meta[1] && case_state[state_taken][159:144] <= vertex_taken;
      vtx_valid = !state_turn && vertex_taken < case_meta[0];
      vtx_data = case_vertex[vertex_taken][255:0];
      vtx_last = case_vertex[vertex_taken][256];
      st_valid = state_turn;
      st_addr = case_state[state_taken][135:128];
      st_data = case_state[state_taken][127:0];
      st_last = case_state[state_taken][136];
      @(posedge clk);
      if (vtx_valid && vtx_ready) begin
        vertex_taken++;
      end
      if (st_valid && st_ready) begin
        state_taken++;
      end
      #(SKEW_NS);
    end
    vtx_valid = 1'b0;
    st_valid = 1'b0;
    waited = 0;
    while (records < case_meta[2] && waited < RECORD_WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #(SKEW_NS);
    if (records != case_meta[2] || record_mismatches != 0) begin
      failures++;
    end
    $display("x-check: %0d of %0d records taken, %0d differ from the case", records, case_meta[2], record_mismatches);
    axi_write(ADDR_CTRL, 32'h0, 1'b1);
  endtask

  // Read every register class once
  task automatic read_registers;
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDR_ID, data, response);
    if (data !== ID_VALUE) begin
      failures++;
      $display("x-check: ID reads %08h, expected %08h", data, ID_VALUE);
    end
    axi_read(ADDR_AXI_STATUS, data, response);
    axi_read(ADDR_CONFIG, data, response);
    axi_read(ADDR_CTRL, data, response);
    axi_read(ADDR_STATUS, data, response);
    axi_read(ADDR_IRQ_ENABLE, data, response);
    axi_read(ADDR_STRIDE, data, response);
    axi_read(ADDR_VERTEX_COUNT, data, response);
    axi_read(ADDR_UNMAPPED, data, response);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    $display("x-check: both resets low for %0d cycles, outputs checked from cycle %0d", RESET_CYCLES,
             CHECK_FROM_CYCLE);
    clk_cycles(RESET_CYCLES);

    // Release both domains and read the registers
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    $display("x-check: resets released in cycle %0d", cycle);
    clk_cycles(8);
    read_registers();
    axi_write(ADDR_IRQ_ENABLE, 32'h0001_0300, 1'b1);
    axi_read(ADDR_IRQ_ENABLE, data, response);

    // Run a case whose draws read constants from partial commits
    start_case();
    drive_case();
    read_registers();

    // Reset the core domain alone, reading through it
    $display("x-check: core reset alone in cycle %0d", cycle);
    rst_n = 1'b0;
    axi_read(ADDR_STATUS, data, response);
    axi_read(ADDR_AXI_STATUS, data, response);
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(8);
    read_registers();

    // Reset the AXI domain alone
    $display("x-check: AXI reset alone in cycle %0d", cycle);
    axi_rst_n = 1'b0;
    clk_cycles(RESET_CYCLES);
    axi_rst_n = 1'b1;
    clk_cycles(8);
    read_registers();
    clk_cycles(16);

    $display("x-check: %0d cycles checked, %0d reads, %0d unknown outputs, %0d other failures", checks, reads,
             unknowns, failures);
    if (checks > 0 && unknowns == 0 && failures == 0) begin
      $display("X_CHECK PASS");
    end else begin
      $display("X_CHECK FAIL");
    end
    $finish;
  end

endmodule
