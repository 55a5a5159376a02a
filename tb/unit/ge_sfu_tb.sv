// Special-function unit testbench

`timescale 1ns/1ps

module ge_sfu_tb #(
  parameter int LANES = 2
);

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 7;

  logic                clk;
  logic                rst_n;
  logic                issue;
  logic [1:0]          operation;
  logic [LANES-1:0]    lane_active;
  logic [5:0]          destination;
  logic [LANES*32-1:0] operand;
  logic                write_valid;
  logic [LANES-1:0]    write_lane;
  logic [5:0]          write_destination;
  logic [31:0]         write_data;
  logic                busy;
  logic                overlap;

  // Gate the unit's clock the way the engine does, so that busy must keep it running
  logic gate_open;
  logic sfu_clk;

  always_latch begin
    if (!clk) begin
      gate_open = issue | busy | ~rst_n;
    end
  end

  assign sfu_clk = clk & gate_open;

  ge_sfu #(
    .LANES (LANES)
  ) dut (
    .clk               (sfu_clk),
    .rst_n             (rst_n),
    .issue             (issue),
    .operation         (operation),
    .lane_active       (lane_active),
    .destination       (destination),
    .operand           (operand),
    .write_valid       (write_valid),
    .write_lane        (write_lane),
    .write_destination (write_destination),
    .write_data        (write_data),
    .busy              (busy),
    .overlap           (overlap)
  );

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  // Vectors: operation, operand, expected result

  logic [31:0] vector_words [3*MAX_VECTORS];
  int          vector_count;
  string       vector_file;

  // Scoreboard, indexed by the cycle (count of clk edges) in which an output is due

  logic [LANES-1:0] expected_lane        [int];
  logic [5:0]       expected_destination [int];
  logic [31:0]      expected_data        [int];
  logic [31:0]      expected_operand     [int];
  logic [1:0]       expected_operation   [int];
  bit               expected_overlap     [int];
  bit               expected_busy        [int];

  int cycle;
  int passed;
  int failed;
  int last_accept;
  int reset_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("sfu_tb: FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Compare the outputs in the middle of every cycle
  always @(negedge clk) begin
    if (rst_n && cycle > reset_cycle) begin
      if (expected_lane.exists(cycle)) begin
        if (!write_valid || write_lane !== expected_lane[cycle] || write_destination !== expected_destination[cycle]
            || write_data !== expected_data[cycle]) begin
          fail($sformatf("op %0d operand %08x: got valid %b lane %b r%0d %08x, want lane %b r%0d %08x",
                         expected_operation[cycle], expected_operand[cycle], write_valid, write_lane,
                         write_destination, write_data, expected_lane[cycle], expected_destination[cycle],
                         expected_data[cycle]));
        end else begin
          passed++;
        end
        expected_lane.delete(cycle);
      end else if (write_valid) begin
        fail($sformatf("unexpected write lane %b r%0d %08x", write_lane, write_destination, write_data));
      end
      if (overlap !== expected_overlap.exists(cycle)) begin
        fail($sformatf("overlap %b", overlap));
      end else if (overlap) begin
        passed++;
      end
      if (busy !== expected_busy.exists(cycle)) begin
        fail($sformatf("busy %b", busy));
      end
    end
  end

  // Drive one SFU word after the next clk edge; lanes without a vector are inactive
  task automatic send(input logic [1:0] op, input logic [LANES-1:0] active, input logic [5:0] register,
                      input logic [31:0] values [LANES], input logic [31:0] results [LANES]);
    int edge_zero;
    edge_zero = cycle + 1;
    issue       = 1'b1;
    operation   = op;
    lane_active = active;
    destination = register;
    for (int lane = 0; lane < LANES; lane++) begin
      operand[32*lane +: 32] = values[lane];
    end

    // Accepted only LANES or more edges after the last accepted word
    if (edge_zero - last_accept >= LANES) begin
      last_accept = edge_zero;
      for (int stage = 0; stage < LANES; stage++) begin
        expected_busy[edge_zero + stage] = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (active[lane]) begin
          expected_lane[edge_zero + LATENCY + lane]        = LANES'(1) << lane;
          expected_destination[edge_zero + LATENCY + lane] = register;
          expected_data[edge_zero + LATENCY + lane]        = results[lane];
          expected_operand[edge_zero + LATENCY + lane]     = values[lane];
          expected_operation[edge_zero + LATENCY + lane]   = op;
          for (int stage = 0; stage <= LATENCY; stage++) begin
            expected_busy[edge_zero + lane + stage] = 1'b1;
          end
        end
      end
    end else begin
      expected_overlap[edge_zero] = 1'b1;
    end
    @(negedge clk);
    issue       = 1'b0;
    operand     = {LANES{$urandom()}};
    lane_active = LANES'($urandom());
    operation   = 2'($urandom());
    destination = 6'($urandom());
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until every expected write has been seen
  task automatic drain();
    idle(LATENCY + LANES + 2);
  endtask

  // Assert rst_n for some edges and forget what it clears
  task automatic reset_for(input int cycles);
    rst_n = 1'b0;
    reset_cycle = cycle + cycles;
    idle(cycles);
    rst_n = 1'b1;
    expected_lane.delete();
    expected_overlap.delete();
    expected_busy.delete();
    last_accept = -100;
  endtask

  // Send the vectors from first on, grouped by operation, with random masks and spacing
  task automatic run_vectors(input int first, input int count, input bit back_to_back);
    int               next;
    int               sent;
    logic [31:0]      values  [LANES];
    logic [31:0]      results [LANES];
    logic [LANES-1:0] active;
    logic [1:0]       op;
    int               gap;
    next = first;
    sent = 0;
    while (next < first + count) begin
      op = 2'(vector_words[3*next]);
      active = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        values[lane]  = $urandom();
        results[lane] = 32'hx;
        if (next < first + count && 2'(vector_words[3*next]) == op && $urandom_range(7) != 0) begin
          values[lane]  = vector_words[3*next+1];
          results[lane] = vector_words[3*next+2];
          active[lane]  = 1'b1;
          next++;
        end
      end
      send(op, active, 6'($urandom()), values, results);
      sent++;
      if (sent % 500 == 0) begin
        $display("sfu_tb: %0d of %0d vectors sent", next - first, count);
      end

      // Space the words at the full rate, or leave gaps that let the clock gate close
      gap = LANES - 1;
      if (!back_to_back) begin
        case ($urandom_range(9))
          0, 1, 2: gap += $urandom_range(1, 3);
          3:       gap += $urandom_range(10, 20);
          default: gap += 0;
        endcase
      end
      idle(gap);
    end
  endtask

  initial begin
    int seed;
    logic [31:0] values  [LANES];
    logic [31:0] results [LANES];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/sfu_vectors.hex";
    end
    for (int word = 0; word < 3 * MAX_VECTORS; word++) begin
      vector_words[word] = 32'hffff_ffff;
    end
    $readmemh(vector_file, vector_words);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vector_words[3*vector_count] != 32'hffff_ffff) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "sfu_tb: no vectors in %s", vector_file);
    end
    $display("sfu_tb: LANES %0d, %0d vectors from %s, seed %0d", LANES, vector_count, vector_file, seed);

    cycle       = 0;
    passed      = 0;
    failed      = 0;
    last_accept = -100;
    issue       = 1'b0;
    operation   = 2'd0;
    lane_active = '0;
    destination = 6'd0;
    operand     = '0;
    rst_n       = 1'b0;
    reset_cycle = 4;
    idle(4);
    rst_n = 1'b1;
    idle(3);

    // Every vector, at the full issue rate and with gaps
    $display("sfu_tb: vectors at the full issue rate");
    run_vectors(0, vector_count, 1'b1);
    drain();
    $display("sfu_tb: vectors with gaps and masks");
    run_vectors(0, vector_count, 1'b0);
    drain();

    // Words too close together are dropped whole; the window counts from the accepted word
    $display("sfu_tb: overlapping words");
    for (int distance = 1; distance < LANES; distance++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        values[lane]  = vector_words[3*lane+1];
        results[lane] = vector_words[3*lane+2];
      end
      send(2'(vector_words[0]), '1, 6'(distance), values, results);
      idle(distance - 1);
      send(2'd3, '1, 6'd63, values, results);
      idle(LANES - distance - 1);
      send(2'(vector_words[0]), '1, 6'(distance + 8), values, results);
      drain();
    end
    if (LANES == 3) begin
      send(2'(vector_words[0]), '1, 6'd20, values, results);
      send(2'd3, '1, 6'd62, values, results);
      send(2'd2, '1, 6'd61, values, results);
      send(2'(vector_words[0]), '1, 6'd21, values, results);
      drain();
    end

    // A reset in mid-traffic drops every write in flight; a word in the first cycle after it is taken
    $display("sfu_tb: reset in mid-traffic");
    for (int delay = 0; delay < LATENCY + LANES; delay++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        values[lane]  = vector_words[3*(lane+delay)+1];
        results[lane] = vector_words[3*(lane+delay)+2];
      end
      send(2'(vector_words[3*delay]), '1, 6'(delay), values, results);
      idle(delay);
      reset_for(1 + delay % 3);
      for (int lane = 0; lane < LANES; lane++) begin
        values[lane]  = vector_words[3*(lane+delay+1)+1];
        results[lane] = vector_words[3*(lane+delay+1)+2];
      end
      if (2'(vector_words[3*(delay+1)]) == 2'(vector_words[3*(delay+LANES)])) begin
        send(2'(vector_words[3*(delay+1)]), '1, 6'(delay + 32), values, results);
      end
      drain();
    end

    drain();
    if (expected_lane.num() != 0) begin
      fail($sformatf("%0d expected writes never came", expected_lane.num()));
    end
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

  // Watchdog
  initial begin
    #(2ms);
    $fatal(1, "sfu_tb: watchdog expired, %0d passed, %0d failed", passed, failed);
  end

endmodule
