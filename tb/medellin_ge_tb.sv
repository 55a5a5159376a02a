// Medellin-GE top-level testbench

`timescale 1ns/1ps

module medellin_ge_tb;

  // Case file sizes
  localparam int MICROCODE_WORDS = 1024;
  localparam int SETUP_LIMIT = 256;
  localparam int VERTEX_LIMIT = 8192;
  localparam int STATE_LIMIT = 4096;
  localparam int OUTPUT_LIMIT = 8192;

  // Register map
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

  // Register values and fields
  localparam logic [31:0] ID_VALUE = 32'h4d47_4501;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0001;
  localparam logic [31:0] STATUS_INPUT_EMPTY = 32'h0000_0002;
  localparam logic [31:0] STATUS_OUTPUT_EMPTY = 32'h0000_0004;
  localparam logic [31:0] STATUS_WRITE_CONFLICT = 32'h0000_0100;
  localparam logic [31:0] STATUS_SFU_OVERLAP = 32'h0000_0200;
  localparam logic [31:0] STATUS_DRAW_DONE = 32'h0001_0000;
  localparam logic [31:0] STICKY_BITS = 32'h0001_0300;

  // AXI responses, and outcomes without a response
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABANDONED = -1;
  localparam int NO_RESPONSE = -2;

  // Traffic shapes at the vertex, state and output ports
  localparam int STEADY = 0;
  localparam int RANDOM = 1;
  localparam int SLOW_VERTICES = 2;
  localparam int WAITS_BEFORE_CLOSE = 3;
  localparam int HELD = 4;
  localparam int DRAIN_BEFORE_STATE = 5;
  localparam int PATTERN = 6;

  // Waiting limits
  localparam int AXI_WAIT_LIMIT = 400;
  localparam int UNCHECKED_CYCLES = 8;
  localparam int PORT_WAIT_LIMIT = 20000;

  // Clock, resets and phase
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Vertex input
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [255:0] vtx_data = '0;
  logic vtx_last = 1'b0;

  // State input
  logic st_valid = 1'b0;
  logic st_ready;
  logic [7:0] st_addr = '0;
  logic [127:0] st_data = '0;
  logic st_last = 1'b0;

  // Vertex output
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic out_last;

  // AXI4-Lite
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

  // Scan, held in the functional mode
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Another lane count for a run outside sign-off, which builds the bench with the RTL's default
`ifdef BENCH_LANES
  medellin_ge #(.LANES(`BENCH_LANES)) dut (
`else
  medellin_ge dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_en    (axi_clk_en),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .vtx_last      (vtx_last),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_addr       (st_addr),
    .st_data       (st_data),
    .st_last       (st_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  real period_ns = 1.25;
  real skew_ns = 0.3125;
  longint cycle = 0;
  string test_name = "";
  string case_folder = "tests/cases/";
  int seed = 1;
  int lanes = 2;
  int error_count = 0;

  // Drive clk, the bus phase and the bench's copy of the bus clock
  // Inputs change a quarter period after the rising edge, so that every sampling edge sees settled values.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, using %0.3f ns", period_ns);
    end
    skew_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      bus_clk = axi_clk_en;
      cycle++;
      #(skew_ns);
      axi_clk_en = !axi_clk_en;
      #(period_ns / 2.0 - skew_ns);
      clk = 1'b0;
      bus_clk = 1'b0;
    end
  end

  // Report and count an error
  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endtask

  // Print a progress line
  task automatic progress(input string message);
    $display("[cycle %0d] %s: %s", cycle, test_name, message);
  endtask

  // End the run with its verdict
  task automatic finish_run;
    if (error_count == 0) begin
      progress("done, no errors");
      $display("BENCH PASS");
    end else begin
      progress($sformatf("done, %0d errors", error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wait for the next point at which the bench changes inputs
  task automatic drive_point;
    @(posedge clk);
    #(skew_ns);
  endtask

  // Wait some cycles, ending at a drive point
  task automatic idle(input int cycles);
    repeat (cycles) drive_point();
  endtask

  // Check the bus phase contract
  logic axi_clk_en_previous = 1'b0;
  bit bus_phase_checked = 1'b0;

  always @(posedge clk) begin
    if (bus_phase_checked) begin
      assert (axi_clk_en != axi_clk_en_previous)
      else fail("axi_clk_en is not high in exactly every other cycle");
    end
    axi_clk_en_previous = axi_clk_en;
    bus_phase_checked = 1'b1;
  end

  // Check the core ports while rst_n is low
  int core_reset_edges = 0;

  // Outputs are judged only once the power-on reset has reached every flip-flop
  always @(posedge clk) begin
    if (!rst_n && cycle > UNCHECKED_CYCLES) begin
      core_reset_edges++;
      assert (!vtx_ready) else fail("vtx_ready is high while rst_n is low");
      assert (!st_ready) else fail("st_ready is high while rst_n is low");
      assert (!(vtx_valid && vtx_ready)) else fail("a vertex beat was taken while rst_n is low");
      assert (!(st_valid && st_ready)) else fail("a state beat was taken while rst_n is low");
      assert (!(out_valid && out_ready)) else fail("an output beat was sent while rst_n is low");
      if (core_reset_edges > 1) begin
        assert (!out_valid) else fail("out_valid is high while rst_n is low");
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // Check the AXI port while axi_rst_n is low, and irq during either reset
  int axi_reset_edges = 0;
  int core_reset_bus_edges = 0;

  always @(posedge bus_clk) begin
    if (!axi_rst_n && cycle > UNCHECKED_CYCLES) begin
      axi_reset_edges++;
      assert (!s_axi_awready) else fail("s_axi_awready is high while axi_rst_n is low");
      assert (!s_axi_wready) else fail("s_axi_wready is high while axi_rst_n is low");
      assert (!s_axi_arready) else fail("s_axi_arready is high while axi_rst_n is low");
      assert (!(s_axi_bvalid && s_axi_bready)) else fail("a write response was given while axi_rst_n is low");
      assert (!(s_axi_rvalid && s_axi_rready)) else fail("a read response was given while axi_rst_n is low");
      if (axi_reset_edges > 1) begin
        assert (!irq) else fail("irq is high while axi_rst_n is low");
        assert (!s_axi_bvalid) else fail("s_axi_bvalid is high while axi_rst_n is low");
        assert (!s_axi_rvalid) else fail("s_axi_rvalid is high while axi_rst_n is low");
      end
    end else begin
      axi_reset_edges = 0;
    end
    if (!rst_n && cycle > UNCHECKED_CYCLES) begin
      core_reset_bus_edges++;
      if (core_reset_bus_edges > 2) begin
        assert (!irq) else fail("irq is high while rst_n is low");
      end
    end else begin
      core_reset_bus_edges = 0;
    end
  end

  // Windows in which the unit clock gates must be closed, judged by the checks in unit_gate_checks.sv
  bit units_idle = 1'b0;
  bit sfu_unused = 1'b0;

  // Expected output records, {out_last, out_data}
  logic [256:0] expected_queue[$];
  string output_label = "";
  int output_mismatches = 0;
  int output_index = 0;
  longint first_record_cycle = 0;
  longint last_record_cycle = 0;
  longint records_since_reset = 0;
  longint record_cycles[OUTPUT_LIMIT];

  // Compare every record taken at the output port
  always @(posedge clk) begin
    logic [256:0] expected;
    if (!rst_n) begin
      records_since_reset = 0;
    end else if (out_valid && out_ready) begin
      records_since_reset++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("%s: output record %0d was not expected (out_last %0b, word 0 %08h)", output_label, output_index,
                       out_last, out_data[31:0]));
      end else begin
        expected = expected_queue.pop_front();
        if ({out_last, out_data} != expected) begin
          output_mismatches++;
          if (output_mismatches <= 4) begin
            report_record_mismatch(expected);
          end
        end
      end
      if (output_index == 0) begin
        first_record_cycle = cycle;
      end
      if (output_index < OUTPUT_LIMIT) begin
        record_cycles[output_index] = cycle;
      end
      last_record_cycle = cycle;
      output_index++;
    end
  end

  // Print the words of a record that differ
  task automatic report_record_mismatch(input logic [256:0] expected);
    string words;
    words = "";
    for (int word = 0; word < 8; word++) begin
      if (out_data[32 * word +: 32] != expected[32 * word +: 32]) begin
        words = {words, $sformatf(" word %0d %08h (expected %08h)", word, out_data[32 * word +: 32], expected[32 * word +: 32])};
      end
    end
    if (out_last != expected[256]) begin
      words = {words, $sformatf(" out_last %0b (expected %0b)", out_last, expected[256])};
    end
    fail($sformatf("%s: record %0d differs:%s", output_label, output_index, words));
  endtask

  // Start counting records for a new check
  task automatic start_output_check(input string label);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%s: %0d records of the previous check never came", output_label, expected_queue.size()));
      expected_queue.delete();
    end
    output_label = label;
    output_mismatches = 0;
    output_index = 0;
  endtask

  // Back-pressure at the output port
  int output_traffic = STEADY;
  bit ready_pattern[$];
  bit stall_window_armed = 1'b0;
  bit stall_window = 1'b0;

  // A pattern drives one out_ready bit per cycle and then holds out_ready high
  initial begin
    int hold;
    hold = 0;
    forever begin
      drive_point();
      if (output_traffic == STEADY) begin
        out_ready = 1'b1;
      end else if (output_traffic == HELD) begin
        out_ready = 1'b0;
      end else if (output_traffic == PATTERN) begin
        out_ready = ready_pattern.size() > 0 ? ready_pattern.pop_front() : 1'b1;
        if (stall_window_armed) begin
          stall_window = 1'b1;
          stall_window_armed = 1'b0;
        end
      end else if (hold > 0) begin
        hold--;
      end else begin
        out_ready = !out_ready;
        hold = out_ready ? $urandom_range(12, 0) : $urandom_range(6, 0);
      end
    end
  end

  `include "axi_master.svh"
  `include "case_replay.svh"
  `include "directed_tests.svh"
  `include "output_stall.svh"
  `include "core_reset_timing.svh"

  // Stop a run that hangs
  longint watchdog_cycles = 100000;

  initial begin
    #(1.0);
    #(period_ns * watchdog_cycles);
    error_count++;
    $display("ERROR [cycle %0d] watchdog: %s did not finish within %0d cycles", cycle, test_name, watchdog_cycles);
    finish_run();
  end

  // Run each test from a process of its own. Verilator makes one coroutine of each process, with every
  // task that it calls inlined, and its build time grows much faster than a coroutine's size.
  localparam int TESTS = 13;
  localparam string TEST_NAMES [TESTS] = '{"workload", "strides", "lighting", "skinning", "forwarding", "commits", "conflict", "core_reset", "axi_reset", "axi", "same_edge", "draw_gaps", "output_stall"};
  int test_request = -1;

  always begin
    wait (test_request == 0);
    test_workload();
    test_request = -1;
  end

  always begin
    wait (test_request == 1);
    test_strides();
    test_request = -1;
  end

  always begin
    wait (test_request == 2);
    test_lighting();
    test_request = -1;
  end

  always begin
    wait (test_request == 3);
    test_skinning();
    test_request = -1;
  end

  always begin
    wait (test_request == 4);
    test_forwarding();
    test_request = -1;
  end

  always begin
    wait (test_request == 5);
    test_commits();
    test_request = -1;
  end

  always begin
    wait (test_request == 6);
    test_conflict();
    test_request = -1;
  end

  always begin
    wait (test_request == 7);
    test_core_reset();
    test_request = -1;
  end

  always begin
    wait (test_request == 8);
    test_axi_reset();
    test_request = -1;
  end

  always begin
    wait (test_request == 9);
    test_axi();
    test_request = -1;
  end

  always begin
    wait (test_request == 10);
    test_same_edge();
    test_request = -1;
  end

  always begin
    wait (test_request == 11);
    test_draw_gaps();
    test_request = -1;
  end

  always begin
    wait (test_request == 12);
    test_output_stall();
    test_request = -1;
  end

  // Run one test by name
  task automatic run_test(input string name);
    for (int index = 0; index < TESTS; index++) begin
      if (TEST_NAMES[index] == name) begin
        test_request = index;
        wait (test_request == -1);
        return;
      end
    end
    fail($sformatf("unknown test %s", name));
  endtask

  // Reset both domains, then run the tests that +test names, separated by commas
  initial begin
    int start;
    string test_names[$];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("cases=%s", case_folder)) begin
      case_folder = {case_folder, "/"};
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int index = 0; index < MICROCODE_WORDS; index++) begin
      microcode_known_valid[index] = 1'b0;
      microcode_known[index] = '0;
    end
    $display("[cycle 0] %s: seed %0d, period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    start = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        test_names.push_back(test_name.substr(start, position - 1));
        start = position + 1;
      end
    end
    while (test_names.size() > 0) begin
      run_test(test_names.pop_front());
    end
    finish_run();
  end

endmodule
