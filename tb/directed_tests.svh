// Directed tests and the tests that replay cases

  // Microcode words used by the directed tests
  localparam int SCALE_START = 1016;
  localparam int SCALE_WRAPPED_START = 1020;
  localparam int SCRATCH_WORD = 880;
  localparam int POWER_START = 0;
  localparam int OVERLAP_START = 920;
  localparam int PARTIAL_START = 400;
  localparam int PARTIAL_WORDS = 128;

  // Sustained position transform with clip test, cycles per vertex and lane
  localparam real LANE_CYCLES_LIMIT = 16.0;

  // FP32 value of a small integer
  function automatic logic [31:0] float_of(input int value);
    int magnitude;
    int top;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = value < 0 ? -value : value;
    top = 0;
    for (int position = 0; position < 24; position++) begin
      if (magnitude >= (1 << position)) begin
        top = position;
      end
    end
    return {value < 0 ? 1'b1 : 1'b0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  // Scale program, writing input element 0 times constant row 0 element 0 to record word 0 and the input element to word 6
  function automatic logic [63:0] scale_word(input bit slot);
    logic [63:0] word;
    word = '0;
    word[14:13] = 2'd1;
    word[22:21] = 2'd2;
    word[30:29] = 2'd3;
    word[31] = slot;
    word[50:48] = 3'b111;
    word[53] = 1'b1;
    word[58] = 1'b1;
    word[61:59] = 3'd6;
    word[62] = 1'b1;
    return word;
  endfunction

  // Load the scale program as an eight-word loop body from start
  task automatic load_scale_program(input int start);
    for (int offset = 0; offset < 8; offset++) begin
      microcode_ensure((start + offset) % MICROCODE_WORDS, offset < 2 ? scale_word(offset[0]) : 64'h0);
    end
    write_register(ADDR_LOOP_START, 32'(start));
    write_register(ADDR_LOOP_END, 32'((start + 7) % MICROCODE_WORDS));
  endtask

  // SFU word computing exp2 of input element 0 into register
  function automatic logic [63:0] exp2_word(input bit slot, input logic [5:0] register);
    logic [63:0] word;
    word = '0;
    word[5:0] = register;
    word[6] = 1'b1;
    word[14:13] = 2'd1;
    word[31] = slot;
    word[50:48] = 3'b111;
    word[52:51] = 2'd3;
    return word;
  endfunction

  // Word copying register to record word 0 and input element 0 to word 6, then retiring the slot
  function automatic logic [63:0] power_record_word(input bit slot, input logic [5:0] register);
    logic [63:0] word;
    word = '0;
    word[12:7] = register;
    word[22:21] = 2'd3;
    word[30:29] = 2'd3;
    word[31] = slot;
    word[50:48] = 3'b111;
    word[53] = 1'b1;
    word[58] = 1'b1;
    word[61:59] = 3'd6;
    word[62] = 1'b1;
    return word;
  endfunction

  // Power program, 16 words: exp2 of element 0 into record word 0, element 0 into word 6
  function automatic logic [63:0] power_program_word(input int offset);
    case (offset)
      0: return exp2_word(1'b0, 6'd5);
      3: return exp2_word(1'b1, 6'd6);
      13: return power_record_word(1'b0, 6'd5);
      15: return power_record_word(1'b1, 6'd6);
      default: return 64'h0;
    endcase
  endfunction

  // Overlap program, 8 words: SFU words one word apart, so that every second one is dropped with two lanes
  function automatic logic [63:0] overlap_program_word(input int offset);
    logic [63:0] word;
    word = '0;
    if (offset < 4) begin
      word = exp2_word(offset[0], 6'(1 + offset));
    end else if (offset >= 6) begin
      word[14:13] = 2'd3;
      word[22:21] = 2'd3;
      word[30:29] = 2'd3;
      word[31] = offset[0];
      word[50:48] = 3'b111;
      word[62] = 1'b1;
    end
    return word;
  endfunction

  // Partial-record program: y, a packed byte and an emit early in the body, z and the retires at its end
  function automatic logic [63:0] partial_program_word(input int offset);
    logic [63:0] word;
    word = '0;
    word[14:13] = 2'd1;
    word[22:21] = 2'd3;
    word[30:29] = 2'd3;
    word[50:48] = 3'b111;
    word[53] = 1'b1;
    if (offset < 2) begin
      word[31] = offset[0];
      word[56:54] = 3'd1;
      word[58] = 1'b1;
      word[61:59] = 3'd7;
    end else if (offset < 4) begin
      word[31] = offset[0];
      word[56:54] = 3'd2;
      word[57] = 1'b1;
    end else if (offset >= PARTIAL_WORDS - 2) begin
      word[31] = offset[0];
      word[56:54] = 3'd2;
      word[62] = 1'b1;
    end else begin
      word = '0;
    end
    return word;
  endfunction

  // Record of the partial-record program for a positive input x
  function automatic logic [256:0] partial_record(input int x, input bit last);
    logic [256:0] record;
    record = '0;
    record[1 * 32 +: 32] = float_of(x);
    record[2 * 32 +: 32] = float_of(x);
    record[4 * 32 +: 32] = 32'h00ff_0000;
    record[5 * 32 +: 32] = 32'h0000_0028;
    record[7 * 32 +: 32] = float_of(x);
    record[256] = last;
    return record;
  endfunction

  // Record of the power program for input x
  function automatic logic [256:0] power_record(input int x, input bit last);
    logic [256:0] record;
    record = '0;
    record[31:0] = {1'b0, 8'(127 + x), 23'd0};
    record[5 * 32 +: 32] = 32'd2;
    record[6 * 32 +: 32] = float_of(x);
    record[256] = last;
    return record;
  endfunction

  // Input values of the scale program, with alternating signs
  int scale_count = 0;

  function automatic int next_scale_value();
    scale_count++;
    return scale_count[0] ? 1 + scale_count % 1000 : -(1 + scale_count % 1000);
  endfunction

  function automatic logic [255:0] scale_beat(input int x);
    logic [255:0] beat;
    beat = {8{$urandom}};
    beat[31:0] = float_of(x);
    return beat;
  endfunction

  // Record of the scale program for input x under constant k
  function automatic logic [256:0] scale_record(input int x, input int k, input bit last);
    logic [256:0] record;
    record = '0;
    record[31:0] = float_of(x * k);
    record[5 * 32 +: 32] = x > 0 ? 32'd2 : 32'd1;
    record[6 * 32 +: 32] = float_of(x);
    record[256] = last;
    return record;
  endfunction

  // Constant row with k in element 0
  function automatic logic [127:0] constant_row(input int k);
    return {$urandom, $urandom, $urandom, float_of(k)};
  endfunction

  // Offer one vertex beat from a drive point until it is taken
  task automatic send_vertex(input logic [255:0] data, input bit last, output longint taken);
    int waited;
    waited = 0;
    taken = -1;
    vtx_valid = 1'b1;
    vtx_data = data;
    vtx_last = last;
    forever begin
      @(posedge clk);
      if (vtx_valid && vtx_ready) begin
        taken = cycle;
        break;
      end
      waited++;
      if (waited > PORT_WAIT_LIMIT) begin
        fail("a vertex beat was not taken");
        break;
      end
      #(skew_ns);
    end
    #(skew_ns);
    vtx_valid = 1'b0;
  endtask

  // Offer one state beat from a drive point until it is taken
  task automatic send_state(input logic [7:0] address, input logic [127:0] data, input bit last, output longint taken);
    int waited;
    waited = 0;
    taken = -1;
    st_valid = 1'b1;
    st_addr = address;
    st_data = data;
    st_last = last;
    forever begin
      @(posedge clk);
      if (st_valid && st_ready) begin
        taken = cycle;
        break;
      end
      waited++;
      if (waited > PORT_WAIT_LIMIT) begin
        fail("a state beat was not taken");
        break;
      end
      #(skew_ns);
    end
    #(skew_ns);
    st_valid = 1'b0;
  endtask

  // Commit row 0 = k and wait until the port takes beats again
  task automatic commit_constant(input int k);
    longint taken;
    int waited;
    send_state(8'd0, constant_row(k), 1'b1, taken);
    waited = 0;
    while (!st_ready) begin
      drive_point();
      waited++;
      if (waited > PORT_WAIT_LIMIT) begin
        fail("st_ready stays low after a commit with the engine idle");
        break;
      end
    end
  endtask

  // Send a draw of the scale program and expect its records under constant k
  task automatic scale_draw(input int count, input int k, input int gap_limit, output longint first_taken);
    int x;
    longint taken;
    first_taken = -1;
    for (int vertex = 0; vertex < count; vertex++) begin
      x = next_scale_value();
      expected_queue.push_back(scale_record(x, k, vertex == count - 1));
      if (gap_limit > 0) begin
        idle($urandom_range(gap_limit, 0));
      end
      send_vertex(scale_beat(x), vertex == count - 1, taken);
      if (vertex == 0) begin
        first_taken = taken;
      end
    end
  endtask

  // Offer a commit of k and a vertex beat of input x so that the state beat is taken offset edges after it
  task automatic meet(input int offset, input int k, input int x, input bit last);
    longint vertex_taken;
    longint state_taken;
    int waited;
    logic [127:0] row;
    logic [255:0] beat;
    row = constant_row(k);
    beat = scale_beat(x);
    vertex_taken = -1;
    state_taken = -1;

    // Wait until both ports take beats
    waited = 0;
    while (!(vtx_ready && st_ready)) begin
      drive_point();
      waited++;
      if (waited > PORT_WAIT_LIMIT) begin
        fail("vtx_ready and st_ready never stand high together");
        break;
      end
    end

    // Offer the first beat, or both
    if (offset <= 0) begin
      st_valid = 1'b1;
      st_addr = 8'd0;
      st_data = row;
      st_last = 1'b1;
    end
    if (offset >= 0) begin
      vtx_valid = 1'b1;
      vtx_data = beat;
      vtx_last = last;
    end

    // Offer the second one an edge later, and finish both
    for (int step = 0; step < PORT_WAIT_LIMIT && (vtx_valid || st_valid); step++) begin
      @(posedge clk);
      if (st_valid && st_ready) begin
        state_taken = cycle;
      end
      if (vtx_valid && vtx_ready) begin
        vertex_taken = cycle;
      end
      #(skew_ns);
      if (state_taken >= 0) begin
        st_valid = 1'b0;
      end
      if (vertex_taken >= 0) begin
        vtx_valid = 1'b0;
      end
      if (step == 0 && offset > 0) begin
        st_valid = 1'b1;
        st_addr = 8'd0;
        st_data = row;
        st_last = 1'b1;
      end
      if (step == 0 && offset < 0) begin
        vtx_valid = 1'b1;
        vtx_data = beat;
        vtx_last = last;
      end
    end
    if (vertex_taken < 0 || state_taken < 0 || state_taken - vertex_taken != longint'(offset)) begin
      fail($sformatf("the commit beat was taken at cycle %0d and the first vertex beat at %0d, not %0d apart as intended",
                     state_taken, vertex_taken, offset));
    end
  endtask

  // Replay tests
  task automatic test_workload;
    int quota;
    int batch_records;
    int full_batches;
    int last_start;
    int draws;
    real lane_cycles;
    sfu_unused = 1'b1;
    replay_case("workload", STEADY);

    // Time whole batches only, from the first record of the first batch to the first record of the last full one
    quota = lane_quota(int'(case_meta[5]));
    batch_records = lanes * quota;
    full_batches = output_index / batch_records;
    draws = 0;
    for (int index = 0; index < int'(case_meta[2]); index++) begin
      draws += int'(case_output[index][256]);
    end
    if (draws != 1 || output_index != int'(case_meta[2])) begin
      fail($sformatf("the workload must be one draw that completes, it has %0d draws and %0d of %0d records", draws,
                     output_index, case_meta[2]));
    end else if (full_batches < 2) begin
      fail($sformatf("the workload gives %0d full batches, at least 2 are needed to time one", full_batches));
    end else begin
      last_start = (full_batches - 1) * batch_records;
      lane_cycles = real'(record_cycles[last_start] - record_cycles[0]) / real'((full_batches - 1) * quota);
      progress($sformatf("records 0 and %0d, the first of full batches 1 and %0d, at cycles %0d and %0d, %0d vertices per lane between",
                         last_start, full_batches, record_cycles[0], record_cycles[last_start], (full_batches - 1) * quota));
      for (int batch = 1; batch < full_batches; batch++) begin
        progress($sformatf("full batch %0d: %0d cycles", batch,
                           record_cycles[batch * batch_records] - record_cycles[(batch - 1) * batch_records]));
      end
      $display("FIGURE lane_cycles_per_vertex %0.2f", lane_cycles);
      if (lane_cycles > LANE_CYCLES_LIMIT) begin
        fail($sformatf("the workload takes %0.4f cycles per vertex and lane, the specification allows %0.1f", lane_cycles,
                       LANE_CYCLES_LIMIT));
      end
    end
  endtask

  task automatic test_strides;
    replay_case("strides2", RANDOM);
    replay_case("strides3", RANDOM);
    replay_case("strides4", RANDOM);
  endtask

  task automatic test_lighting;
    logic [31:0] status;
    replay_case("lighting", RANDOM);
    replay_case("lighting", WAITS_BEFORE_CLOSE);
    read_register(ADDR_STATUS, status);
    if (status & (STATUS_WRITE_CONFLICT | STATUS_SFU_OVERLAP)) begin
      fail($sformatf("lighting with waits before batches close: STATUS reads %08h", status));
    end
  endtask

  task automatic test_skinning;
    replay_case("skinning", RANDOM);
  endtask

  task automatic test_forwarding;
    replay_case("forwarding", RANDOM);
    replay_case("specials", RANDOM);
    replay_case("arith", RANDOM);
  endtask

  // A commit offered while the last batch of a draw is in the lanes and no vertex beat follows
  task automatic commit_after_last_batch;
    longint first_taken;
    longint state_taken;
    longint records_done;
    int waited;
    start_output_check("commit behind the last batch");
    load_scale_program(SCALE_START);
    write_register(ADDR_STRIDE, 32'd1);
    write_register(ADDR_CTRL, 32'h1);
    drive_point();
    commit_constant(2);

    // Send a full batch and a short last one, then the commit at once
    scale_draw(lanes * 64 + 2, 2, 0, first_taken);
    send_state(8'd0, constant_row(3), 1'b1, state_taken);

    // Wait for the swap with no further vertex beat, then for every record and out_last
    waited = 0;
    while (!st_ready && waited < 20000) begin
      drive_point();
      waited++;
    end
    if (!st_ready) begin
      fail("st_ready stays low with a commit behind a draw's last batch and no further vertex beat");
    end
    wait_for_records(20000, "commit behind the last batch");
    records_done = cycle;
    progress($sformatf("commit taken at cycle %0d, st_ready high again %0d cycles later, last record at cycle %0d",
                       state_taken, waited, records_done));

    // Check that the next draw reads the committed constant
    scale_draw(5, 3, 0, first_taken);
    wait_for_records(20000, "commit behind the last batch");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop after the commit behind the last batch");
    progress($sformatf("commit behind the last batch: %0d records, %0d differ", output_index, output_mismatches));
  endtask

  // A commit in a pause inside a draw, and a commit behind a draw's last batch
  task automatic test_draw_gaps;
    replay_case("draw_gap", DRAIN_BEFORE_STATE);
    replay_case("draw_gap", RANDOM);
    commit_after_last_batch();
  endtask

  task automatic test_commits;
    replay_case("commits", RANDOM);
    replay_case("commits", SLOW_VERTICES);
    replay_case("commits", WAITS_BEFORE_CLOSE);
  endtask

  // Sticky bits, their clearing and irq
  task automatic test_conflict;
    logic [31:0] status;
    logic [31:0] enable;
    logic [31:0] sticky;
    replay_case("conflict", RANDOM);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_IRQ_ENABLE, enable);
    sticky = status & STICKY_BITS;
    bus_idle(3);
    if (irq != ((sticky & enable) != 0)) begin
      fail($sformatf("irq is %0b with STATUS %08h and IRQ_ENABLE %08h", irq, status, enable));
    end
    if ((case_meta[4] & (STATUS_WRITE_CONFLICT | STATUS_SFU_OVERLAP)) != (STATUS_WRITE_CONFLICT | STATUS_SFU_OVERLAP)) begin
      fail($sformatf("the conflict case expects STATUS sticky bits %08h, without both WRITE_CONFLICT and SFU_OVERLAP",
                     case_meta[4]));
    end

    // Clear the sticky bits one at a time
    write_register(ADDR_IRQ_ENABLE, STICKY_BITS);
    for (int position = 0; position < 32; position++) begin
      if (sticky[position]) begin
        bus_idle(3);
        if (!irq) begin
          fail($sformatf("irq is low with STATUS sticky bits %08h enabled", sticky));
        end
        write_register(ADDR_STATUS, 32'h0);
        read_expect(ADDR_STATUS, sticky, STICKY_BITS, OKAY, "STATUS after writing 0");
        write_register(ADDR_STATUS, 32'h1 << position);
        sticky[position] = 1'b0;
        read_expect(ADDR_STATUS, sticky, STICKY_BITS, OKAY, $sformatf("STATUS after clearing bit %0d", position));
      end
    end
    bus_idle(3);
    if (irq) begin
      fail("irq stays high after every sticky bit was cleared");
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // A commit beat and the first beat of a draw on one edge, and one edge apart
  task automatic test_same_edge;
    int x;
    longint first_taken;
    longint state_taken;
    bit state_done;
    progress("scale program, first commit while idle");
    start_output_check("same-edge commits");
    load_scale_program(SCALE_START);
    write_register(ADDR_STRIDE, 32'd1);
    write_register(ADDR_CTRL, 32'h1);
    drive_point();
    commit_constant(2);
    scale_draw(5, 2, 0, first_taken);

    // One edge, with the previous draw still in the lanes
    progress("commit and first vertex beat on one edge, previous draw in flight");
    x = next_scale_value();
    expected_queue.push_back(scale_record(x, 3, 1'b0));
    meet(0, 3, x, 1'b0);
    scale_draw(5, 3, 0, first_taken);
    wait_for_records(20000, "same-edge commits");

    // One edge, with the engine idle
    progress("commit and first vertex beat on one edge, engine idle");
    idle(20);
    x = next_scale_value();
    expected_queue.push_back(scale_record(x, 5, 1'b0));
    meet(0, 5, x, 1'b0);
    scale_draw(3, 5, 0, first_taken);

    // Commit one edge after the first beat, which waits for the next draw
    progress("commit one edge after the first vertex beat");
    idle(20);
    x = next_scale_value();
    expected_queue.push_back(scale_record(x, 5, 1'b0));
    meet(1, 7, x, 1'b0);
    state_done = 1'b0;
    fork
      begin
        send_state(8'd9, constant_row(99), 1'b0, state_taken);
        state_done = 1'b1;
      end
    join_none
    scale_draw(6, 5, 0, first_taken);
    scale_draw(4, 7, 0, first_taken);
    wait (state_done);
    if (state_taken <= first_taken) begin
      fail($sformatf("a state beat was taken at cycle %0d while a commit waited for the draw that started at cycle %0d",
                     state_taken, first_taken));
    end

    // Commit one edge before the first beat, previous draw in flight
    progress("commit one edge before the first vertex beat");
    x = next_scale_value();
    expected_queue.push_back(scale_record(x, 11, 1'b0));
    meet(-1, 11, x, 1'b0);
    scale_draw(4, 11, 0, first_taken);
    wait_for_records(20000, "same-edge commits");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "same-edge stop");
    progress($sformatf("same-edge commits: %0d records, %0d differ", output_index, output_mismatches));
  endtask

  // Assert rst_n at a random point of a cycle
  task automatic assert_core_reset;
    @(posedge clk);
    #(period_ns * $urandom_range(95, 5) / 100.0);
    rst_n = 1'b0;
    core_reset_hit = 1'b1;
    expected_queue.delete();
    progress("rst_n asserted");
  endtask

  // Release rst_n at a random point of a cycle
  task automatic release_core_reset;
    @(posedge clk);
    #(period_ns * $urandom_range(95, 5) / 100.0);
    rst_n = 1'b1;
    progress("rst_n released");
  endtask

  // Registers as a core reset leaves them
  task automatic check_reset_values(input string what);
    read_expect(ADDR_AXI_STATUS, 32'h0, 32'hffff_ffff, OKAY, {"AXI_STATUS ", what});
    read_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, OKAY, {"CTRL ", what});
    read_expect(ADDR_STATUS, STATUS_INPUT_EMPTY | STATUS_OUTPUT_EMPTY, 32'hffff_ffff, OKAY, {"STATUS ", what});
    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hffff_ffff, OKAY, {"IRQ_ENABLE ", what});
    read_expect(ADDR_STRIDE, 32'h1, 32'hffff_ffff, OKAY, {"STRIDE ", what});
    read_expect(ADDR_LOOP_START, 32'h0, 32'hffff_ffff, OKAY, {"LOOP_START ", what});
    read_expect(ADDR_LOOP_END, 32'h0, 32'hffff_ffff, OKAY, {"LOOP_END ", what});
    read_expect(ADDR_VERTEX_COUNT, 32'h0, 32'hffff_ffff, OKAY, {"VERTEX_COUNT ", what});
    if (irq) begin
      fail({"irq is high ", what});
    end
  endtask

  // Every register class while the core domain is in reset
  task automatic check_registers_in_core_reset;
    logic [13:0] core_registers[7];
    logic [31:0] data;
    int response;
    core_registers = '{ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_STRIDE, ADDR_LOOP_START, ADDR_LOOP_END, ADDR_VERTEX_COUNT};
    read_expect(ADDR_AXI_STATUS, 32'h1, 32'hffff_ffff, OKAY, "AXI_STATUS during the core reset");

    // Read ID from the AXI domain and CONFIG from the core domain
    axi_read(ADDR_ID, data, response);
    if (!(response == OKAY && data == ID_VALUE)) begin
      fail($sformatf("ID during the core reset: %s with %08h", response_name(response), data));
    end
    progress($sformatf("ID during the core reset: %s", response_name(response)));
    axi_read(ADDR_CONFIG, data, response);
    if (!(response == SLVERR && data == 0)) begin
      fail($sformatf("CONFIG during the core reset: %s with %08h", response_name(response), data));
    end
    if (axi_latency > 8) begin
      fail($sformatf("CONFIG read during the core reset took %0d bus cycles", axi_latency));
    end
    progress($sformatf("CONFIG during the core reset: %s", response_name(response)));

    // Core registers and the microcode answer SLVERR at once
    foreach (core_registers[index]) begin
      read_expect(core_registers[index], 32'h0, 32'h0, SLVERR, "core register read during the core reset");
      if (axi_latency > 8) begin
        fail($sformatf("read 0x%04h during the core reset took %0d bus cycles", core_registers[index], axi_latency));
      end
      write_expect(core_registers[index], 32'h0001_0301, 4'hf, SLVERR, "core register write during the core reset");
      if (axi_latency > 8) begin
        fail($sformatf("write 0x%04h during the core reset took %0d bus cycles", core_registers[index], axi_latency));
      end
    end
    read_expect(microcode_address(SCRATCH_WORD, 1'b0), 32'h0, 32'h0, SLVERR, "microcode read during the core reset");
    read_expect(microcode_address(SCRATCH_WORD, 1'b1), 32'h0, 32'h0, SLVERR, "microcode read during the core reset");
    write_expect(microcode_address(SCRATCH_WORD, 1'b0), 32'h1234_5678, 4'hf, SLVERR, "microcode write during the core reset");
    write_expect(microcode_address(SCRATCH_WORD, 1'b1), 32'h9abc_def0, 4'hf, SLVERR, "microcode write during the core reset");
    read_expect(14'h0030, 32'h0, 32'h0, DECERR, "unlisted address during the core reset");
  endtask

  // A reset in mid-traffic of the lighting case
  task automatic core_reset_in_traffic;
    int target;
    logic [63:0] scratch;
    target = $urandom_range(int'(case_meta[2]) * 6 / 10, int'(case_meta[2]) / 10);
    while (case_traffic && output_index < target) begin
      @(posedge clk);
    end
    if (!case_traffic) begin
      fail("the lighting case ended before the core reset");
      return;
    end

    // Assert the reset in a cycle in which an output record is offered and would be taken
    output_traffic = STEADY;
    idle(1);
    for (int step = 0; step < 2000 && !out_valid; step++) begin
      drive_point();
    end
    #((period_ns - skew_ns) * $urandom_range(95, 5) / 100.0);
    rst_n = 1'b0;
    core_reset_hit = 1'b1;
    expected_queue.delete();
    progress($sformatf("rst_n asserted with out_valid %0b", out_valid));

    // Offer beats on both inputs while the reset is held
    idle(2);
    vtx_valid = 1'b1;
    vtx_data = {8{$urandom}};
    vtx_last = 1'b0;
    st_valid = 1'b1;
    st_addr = 8'd200;
    st_data = {4{$urandom}};
    st_last = 1'b0;
    check_registers_in_core_reset();
    idle($urandom_range(30, 4));
    vtx_valid = 1'b0;
    st_valid = 1'b0;
    release_core_reset();
    wait_core_out_of_reset();
    core_reset_hit = 1'b0;
    drive_point();
    check_reset_values("after the core reset");
    microcode_check(SCRATCH_WORD, "microcode after a refused write during the core reset");
  endtask

  // Writes at each phase around the assertion and the release of rst_n
  task automatic reset_write_phases;
    int performed;
    int refused;
    int response;
    int index;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] value;

    // Upper microcode halves around the assertion
    performed = 0;
    refused = 0;
    for (int phase = -9; phase <= 2; phase++) begin
      index = SCRATCH_WORD + 10 + phase;
      microcode_write(index, {$urandom, $urandom});
      lower = $urandom;
      upper = $urandom;
      write_expect(microcode_address(index, 1'b0), lower, 4'hf, OKAY, "microcode lower half before the core reset");
      fork
        begin
          repeat (12) @(posedge bus_clk);
          #(period_ns * $urandom_range(190, 5) / 100.0);
          rst_n = 1'b0;
          core_reset_hit = 1'b1;
          repeat (12) @(posedge bus_clk);
          release_core_reset();
        end
        begin
          repeat (12 + phase) @(posedge bus_clk);
          axi_write(microcode_address(index, 1'b1), upper, 4'hf, 0, response);
        end
      join
      wait_core_out_of_reset();
      core_reset_hit = 1'b0;
      if (response == OKAY) begin
        microcode_known[index] = {upper, lower};
        performed++;
      end else if (response == SLVERR) begin
        refused++;
      end else begin
        fail($sformatf("microcode write %0d bus cycles from the core reset got %s", phase, response_name(response)));
      end
      microcode_check(index, $sformatf("upper half %08h written %0d bus cycles from the core reset got %s", upper, phase,
                                       response_name(response)));
    end
    progress($sformatf("writes around the assertion: %0d performed, %0d refused", performed, refused));
    if (performed == 0 || refused == 0) begin
      fail("the microcode writes did not fall on both sides of the core reset");
    end

    // LOOP_START around the release
    performed = 0;
    refused = 0;
    for (int phase = -3; phase <= 3; phase++) begin
      value = 32'($urandom_range(1023, 1));
      fork
        begin
          assert_core_reset();
          repeat (8) @(posedge bus_clk);
          #(period_ns * $urandom_range(190, 5) / 100.0);
          rst_n = 1'b1;
        end
        begin
          repeat (8 + phase) @(posedge bus_clk);
          axi_write(ADDR_LOOP_START, value, 4'hf, 0, response);
        end
      join
      wait_core_out_of_reset();
      core_reset_hit = 1'b0;
      if (response == OKAY) begin
        performed++;
      end else if (response == SLVERR) begin
        refused++;
      end else begin
        fail($sformatf("LOOP_START write %0d bus cycles from the reset release got %s", phase, response_name(response)));
      end
      read_expect(ADDR_LOOP_START, response == OKAY ? value : 32'h0, 32'hffff_ffff, OKAY,
                  $sformatf("LOOP_START written %0d bus cycles from the reset release (%s)", phase, response_name(response)));
    end
    progress($sformatf("writes around the release: %0d performed, %0d refused", performed, refused));
    if (performed == 0 || refused == 0) begin
      fail("the LOOP_START writes did not fall on both sides of the reset release");
    end
  endtask

  // A vertex beat and an AXI access in the first cycle after the reset ends
  task automatic reset_first_cycle_access;
    int k;
    int x;
    int response;
    logic [31:0] status;
    logic [255:0] beat;
    longint taken;
    longint first_taken;
    bit state_taken;
    k = $urandom_range(40, 3);

    // Give both banks the same row 0, since bank 0 is active after the reset
    start_output_check("draw after the core reset");
    load_scale_program(SCALE_START);
    drive_point();
    commit_constant(k);
    commit_constant(k);

    // Hold the first beat of a draw and a state beat through the reset
    assert_core_reset();
    x = next_scale_value();
    beat = scale_beat(x);
    expected_queue.push_back(scale_record(x, k, 1'b0));
    idle(2);
    vtx_valid = 1'b1;
    vtx_data = beat;
    vtx_last = 1'b0;
    st_valid = 1'b1;
    st_addr = 8'd201;
    st_data = {4{$urandom}};
    st_last = 1'b0;
    read_expect(ADDR_AXI_STATUS, 32'h1, 32'hffff_ffff, OKAY, "AXI_STATUS during the core reset");
    idle($urandom_range(12, 2));
    release_core_reset();
    core_reset_hit = 1'b0;
    taken = -1;
    state_taken = 1'b0;
    fork

      // Read STATUS from the first bus cycle
      begin
        axi_read(ADDR_STATUS, status, response);
        if (!(response == SLVERR && status == 0) && !(response == OKAY && (status & STATUS_RUNNING) == 0)) begin
          fail($sformatf("STATUS read right after the core reset: %s with %08h", response_name(response), status));
        end
        progress($sformatf("STATUS read in the first bus cycle after the reset: %s", response_name(response)));
      end

      // Wait for both held beats to be taken
      begin
        for (int step = 0; step < PORT_WAIT_LIMIT && (vtx_valid || st_valid); step++) begin
          @(posedge clk);
          if (vtx_valid && vtx_ready) begin
            taken = cycle;
          end
          if (st_valid && st_ready) begin
            state_taken = 1'b1;
          end
          #(skew_ns);
          if (taken >= 0) begin
            vtx_valid = 1'b0;
          end
          if (state_taken) begin
            st_valid = 1'b0;
          end
        end
        if (taken < 0 || !state_taken) begin
          fail("a beat offered in the first cycle after the core reset was never taken");
        end
      end
    join
    scale_draw(6, k, 2, first_taken);

    // The reset cleared the loop bounds
    wait_core_out_of_reset();
    write_register(ADDR_LOOP_START, 32'(SCALE_START));
    write_register(ADDR_LOOP_END, 32'(SCALE_START + 7));
    write_register(ADDR_CTRL, 32'h1);
    wait_for_records(20000, "draw after the core reset");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop after the core reset");
    progress($sformatf("draw after the core reset: %0d records, %0d differ", output_index, output_mismatches));
  endtask

  // A core reset while the SFU is busy and drops overlapping words, then SFU words right after it
  task automatic reset_in_sfu_traffic;
    int x;
    int count;
    logic [255:0] beat;
    longint taken;
    start_output_check("SFU words after the core reset");
    for (int offset = 0; offset < 16; offset++) begin
      microcode_ensure(POWER_START + offset, power_program_word(offset));
    end
    for (int offset = 0; offset < 8; offset++) begin
      microcode_ensure(OVERLAP_START + offset, overlap_program_word(offset));
    end
    write_register(ADDR_LOOP_START, 32'(OVERLAP_START));
    write_register(ADDR_LOOP_END, 32'(OVERLAP_START + 7));
    write_register(ADDR_STATUS, STICKY_BITS);
    write_register(ADDR_CTRL, 32'h1);

    // Fill a batch, with the output port held so that no record leaves
    output_traffic = HELD;
    drive_point();
    for (int vertex = 0; vertex < lanes * 64; vertex++) begin
      send_vertex({8{$urandom}}, 1'b0, taken);
    end
    if (lanes > 1) begin
      wait_status(STATUS_SFU_OVERLAP, STATUS_SFU_OVERLAP, 20, "overlapping SFU words before the core reset");
    end
    idle($urandom_range(30, 0));
    assert_core_reset();
    output_traffic = STEADY;

    // Offer the first beat of a power draw while the reset is held
    count = 6;
    x = $urandom_range(40, 0) - 20;
    beat = {8{$urandom}};
    beat[31:0] = float_of(x);
    expected_queue.push_back(power_record(x, 1'b0));
    idle(2);
    vtx_valid = 1'b1;
    vtx_data = beat;
    vtx_last = 1'b0;
    idle($urandom_range(10, 2));
    release_core_reset();
    core_reset_hit = 1'b0;
    fork

      // Start the power program as soon as the core answers
      begin
        wait_core_out_of_reset();
        read_expect(ADDR_STATUS, 32'h0, STICKY_BITS | STATUS_RUNNING, OKAY, "STATUS right after the core reset");
        write_register(ADDR_LOOP_END, 32'(POWER_START + 15));
        write_register(ADDR_CTRL, 32'h1);
      end

      // Send the draw from the first cycle after the reset
      begin
        for (int step = 0; step < PORT_WAIT_LIMIT && vtx_valid; step++) begin
          @(posedge clk);
          if (vtx_valid && vtx_ready) begin
            #(skew_ns);
            vtx_valid = 1'b0;
          end else begin
            #(skew_ns);
          end
        end
        for (int vertex = 1; vertex < count; vertex++) begin
          x = $urandom_range(40, 0) - 20;
          beat = {8{$urandom}};
          beat[31:0] = float_of(x);
          expected_queue.push_back(power_record(x, vertex == count - 1));
          send_vertex(beat, vertex == count - 1, taken);
        end
      end
    join
    wait_for_records(20000, "SFU words after the core reset");
    read_expect(ADDR_STATUS, STATUS_DRAW_DONE, STICKY_BITS, OKAY, "STATUS sticky bits after the power draw");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop after the power draw");
    progress($sformatf("SFU words after the core reset: %0d records, %0d differ", output_index, output_mismatches));
  endtask

  // A core reset while a commit waits for its draw: bank 0 active, contents kept, nothing pending
  task automatic reset_with_pending_commit;
    int x;
    int waited;
    longint taken;
    longint first_taken;
    start_output_check("constant banks after the core reset");
    load_scale_program(SCALE_START);
    drive_point();

    // Leave row 0 of bank 0 at 5 and make bank 1 active, then write 11 into bank 0 behind a draw
    commit_constant(3);
    commit_constant(5);
    commit_constant(7);
    x = next_scale_value();
    send_vertex(scale_beat(x), 1'b0, taken);
    send_state(8'd0, constant_row(11), 1'b1, taken);
    idle(4);
    if (st_ready) begin
      fail("st_ready is high while a commit waits for its draw");
    end
    assert_core_reset();
    idle($urandom_range(10, 2));
    release_core_reset();
    core_reset_hit = 1'b0;

    // Nothing is pending after the reset, so the port takes state again
    waited = 0;
    while (!st_ready && waited < 100) begin
      drive_point();
      waited++;
    end
    if (!st_ready) begin
      fail("st_ready stays low after a core reset that cleared a waiting commit");
    end

    // Bank 0 is active and holds the rows written before the reset
    wait_core_out_of_reset();
    write_register(ADDR_LOOP_START, 32'(SCALE_START));
    write_register(ADDR_LOOP_END, 32'(SCALE_START + 7));
    write_register(ADDR_CTRL, 32'h1);
    drive_point();
    scale_draw(4, 11, 2, first_taken);
    wait_for_records(20000, "constant banks after the core reset");
    commit_constant(13);
    scale_draw(3, 13, 2, first_taken);
    wait_for_records(20000, "constant banks after the core reset");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop after the constant checks");
    progress($sformatf("constant banks after the core reset: %0d records, %0d differ", output_index, output_mismatches));
  endtask

  // A core reset while the record assembly holds parts of records and no active word is in the pipeline
  task automatic reset_with_partial_record;
    int x;
    longint taken;
    longint first_taken;
    longint latency;
    start_output_check("partial records before the core reset");
    for (int offset = 0; offset < PARTIAL_WORDS; offset++) begin
      microcode_ensure(PARTIAL_START + offset, partial_program_word(offset));
    end
    write_register(ADDR_LOOP_START, 32'(PARTIAL_START));
    write_register(ADDR_LOOP_END, 32'(PARTIAL_START + PARTIAL_WORDS - 1));
    write_register(ADDR_STRIDE, 32'd1);
    write_register(ADDR_CTRL, 32'h1);
    drive_point();

    // Time one draw of two vertices per lane without a reset
    idle(2 * PARTIAL_WORDS);
    for (int vertex = 0; vertex < 2 * lanes; vertex++) begin
      x = $urandom_range(100, 1);
      expected_queue.push_back(partial_record(x, vertex == 2 * lanes - 1));
      send_vertex(scale_beat(x), vertex == 2 * lanes - 1, taken);
    end
    wait_for_records(20000, "partial records before the core reset");
    latency = first_record_cycle - taken;
    progress($sformatf("partial-record draw: first record %0d cycles after the last beat", latency));
    if (latency < PARTIAL_WORDS || latency > PARTIAL_WORDS + 60) begin
      fail($sformatf("the partial-record draw took %0d cycles, not about one %0d-word body", latency, PARTIAL_WORDS));
    end

    // Send it again once the flush iterations are over, and reset halfway through the empty words
    idle(2 * PARTIAL_WORDS);
    for (int vertex = 0; vertex < 2 * lanes; vertex++) begin
      send_vertex(scale_beat($urandom_range(100, 1)), vertex == 2 * lanes - 1, taken);
    end
    while (cycle < taken + latency - PARTIAL_WORDS / 2) begin
      drive_point();
    end
    if (out_valid) begin
      fail("a record of the partial-record draw left before the core reset");
    end
    assert_core_reset();
    idle($urandom_range(10, 2));
    release_core_reset();
    core_reset_hit = 1'b0;

    // Check that the next records hold only their own writes
    start_output_check("records after a reset with partial records");
    wait_core_out_of_reset();
    load_scale_program(SCALE_START);
    write_register(ADDR_CTRL, 32'h1);
    drive_point();
    commit_constant(17);
    scale_draw(2 * lanes + 1, 17, 0, first_taken);
    wait_for_records(20000, "records after a reset with partial records");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop after the partial-record check");
    progress($sformatf("records after a reset with partial records: %0d records, %0d differ", output_index,
                       output_mismatches));
  endtask

  task automatic test_core_reset;
    bit returned;
    returned = 1'b0;
    fork
      begin
        replay_case("lighting", RANDOM);
        returned = 1'b1;
      end
      begin
        wait (case_traffic || returned);
        if (case_traffic) begin
          core_reset_in_traffic();
        end
      end
    join
    if (!case_aborted) begin
      fail("the core reset did not stop the lighting case");
    end
    reset_write_phases();
    progress("single accesses against the assertion and the release of rst_n");
    reset_against_accesses();
    progress("upper-half microcode and IRQ_ENABLE writes against short rst_n pulses");
    pulses_against_writes();
    progress("upper-half microcode writes with edge R one and two edges after the hand-over");
    holding_against_pulses();
    reset_first_cycle_access();
    progress("core reset with SFU words in flight");
    reset_in_sfu_traffic();
    progress("core reset with a commit waiting for its draw");
    reset_with_pending_commit();
    progress("core reset with partial records and no active word");
    reset_with_partial_record();
    replay_case("lighting", RANDOM);
  endtask

  // AXI traffic that an AXI reset can cut
  bit background_stop = 1'b0;
  bit background_done = 1'b1;
  logic [31:0] irq_enable_confirmed = '0;
  logic [31:0] irq_enable_in_flight = '0;
  bit in_flight_valid = 1'b0;

  task automatic background_accesses;
    logic [31:0] data;
    logic [31:0] value;
    int response;
    background_done = 1'b0;
    while (!background_stop && axi_rst_n) begin
      case ($urandom_range(3, 0))
        0: begin
          axi_read(ADDR_STATUS, data, response);
          if (response != OKAY && response != ABANDONED) begin
            fail($sformatf("STATUS read during traffic got %s", response_name(response)));
          end
        end
        1: begin
          axi_read(ADDR_VERTEX_COUNT, data, response);
          if (response != OKAY && response != ABANDONED) begin
            fail($sformatf("VERTEX_COUNT read during traffic got %s", response_name(response)));
          end
        end
        2: begin
          value = $urandom_range(1, 0) ? STATUS_DRAW_DONE : 32'h0;
          value |= $urandom_range(1, 0) ? STATUS_SFU_OVERLAP : 32'h0;
          irq_enable_in_flight = value;
          in_flight_valid = 1'b1;
          axi_write(ADDR_IRQ_ENABLE, value, 4'hf, 0, response);
          if (response == OKAY) begin
            irq_enable_confirmed = value;
            in_flight_valid = 1'b0;
          end else if (response != ABANDONED) begin
            fail($sformatf("IRQ_ENABLE write during traffic got %s", response_name(response)));
          end
        end
        default: begin
          axi_read(microcode_address($urandom_range(1023, 0), 1'b0), data, response);
          if (response != SLVERR && response != ABANDONED) begin
            fail($sformatf("microcode read while running got %s", response_name(response)));
          end
        end
      endcase
    end
    background_done = 1'b1;
  endtask

  // One AXI reset while the draws run
  task automatic axi_reset_episode(output bit in_traffic);
    logic [31:0] data;
    read_register(ADDR_IRQ_ENABLE, irq_enable_confirmed);
    in_flight_valid = 1'b0;
    background_stop = 1'b0;
    fork
      background_accesses();
    join_none
    idle($urandom_range(700, 4));
    @(posedge clk);
    #(period_ns * $urandom_range(95, 5) / 100.0);
    axi_rst_n = 1'b0;
    in_traffic = case_traffic && expected_queue.size() > 0;
    progress($sformatf("axi_rst_n asserted, %0d records still to come", expected_queue.size()));
    background_stop = 1'b1;
    idle($urandom_range(40, 8));
    wait (background_done);
    @(posedge clk);
    #(period_ns * $urandom_range(95, 5) / 100.0);
    axi_rst_n = 1'b1;
    progress("axi_rst_n released");
    read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID in the first bus cycle after the AXI reset");
    read_register(ADDR_IRQ_ENABLE, data);
    if (data != irq_enable_confirmed && !(in_flight_valid && data == irq_enable_in_flight)) begin
      fail($sformatf("IRQ_ENABLE reads %08h after the AXI reset, expected %08h%s", data, irq_enable_confirmed,
                     in_flight_valid ? $sformatf(" or %08h", irq_enable_in_flight) : ""));
    end
  endtask

  task automatic test_axi_reset;
    int in_traffic;
    bit hit;
    bit returned;
    in_traffic = 0;
    returned = 1'b0;
    hold_final_checks = 1'b1;
    fork
      begin
        replay_case("skinning", RANDOM);
        returned = 1'b1;
      end
      begin
        wait (case_traffic || returned);
        for (int episode = 0; episode < 3 && case_traffic; episode++) begin
          axi_reset_episode(hit);
          in_traffic += hit;
        end
        hold_final_checks = 1'b0;
      end
    join
    if (in_traffic == 0) begin
      fail("no AXI reset fell while records were still to come");
    end
  endtask

  // Microcode words across the bank boundaries, read back in another order
  task automatic microcode_readback;
    int indices[16];
    indices = '{0, 1, 255, 256, 511, 512, 767, 768, 1022, 1023, 0, 0, 0, 0, 0, 0};
    for (int index = 10; index < 16; index++) begin
      indices[index] = $urandom_range(1015, 2);
    end
    foreach (indices[index]) begin
      microcode_write(indices[index], {$urandom, $urandom});
    end
    for (int index = 15; index >= 0; index--) begin
      microcode_check(indices[index], "microcode readback");
    end
  endtask

  // Byte strobes on the microcode holding register
  task automatic holding_register_strobes;
    microcode_write(SCRATCH_WORD, 64'h2222_2222_1111_1111);
    write_expect(microcode_address(SCRATCH_WORD + 1, 1'b0), 32'h3333_3333, 4'hf, OKAY, "holding register");
    write_expect(microcode_address(SCRATCH_WORD + 1, 1'b0), 32'haabb_ccdd, 4'b0101, OKAY, "holding register");
    write_expect(microcode_address(SCRATCH_WORD + 1, 1'b1), 32'h4444_4444, 4'b0011, OKAY, "holding register");
    microcode_known[SCRATCH_WORD + 1] = 64'h2222_4444_33bb_33dd;
    microcode_known_valid[SCRATCH_WORD + 1] = 1'b1;
    write_expect(microcode_address(SCRATCH_WORD + 2, 1'b1), 32'h5555_5555, 4'b0000, OKAY, "holding register");
    microcode_known[SCRATCH_WORD + 2] = 64'h2222_4444_33bb_33dd;
    microcode_known_valid[SCRATCH_WORD + 2] = 1'b1;
    for (int index = 0; index < 3; index++) begin
      microcode_check(SCRATCH_WORD + index, "holding register strobes");
    end
  endtask

  // Register fields, strobes and the address decode
  task automatic register_fields;
    logic [13:0] unlisted[6];
    int response;
    read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID");
    read_expect(ADDR_CONFIG, 32'(lanes), 32'hffff_ffff, OKAY, "CONFIG");
    check_reset_values("after the power-on reset");

    // Read-only registers ignore writes
    write_expect(ADDR_ID, 32'h0, 4'hf, OKAY, "ID write");
    read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID after a write");
    write_expect(ADDR_AXI_STATUS, 32'hffff_ffff, 4'hf, OKAY, "AXI_STATUS write");
    read_expect(ADDR_AXI_STATUS, 32'h0, 32'hffff_ffff, OKAY, "AXI_STATUS after a write");
    write_expect(ADDR_CONFIG, 32'h0, 4'hf, OKAY, "CONFIG write");
    read_expect(ADDR_CONFIG, 32'(lanes), 32'hffff_ffff, OKAY, "CONFIG after a write");
    write_expect(ADDR_VERTEX_COUNT, 32'h55, 4'hf, OKAY, "VERTEX_COUNT write");
    read_expect(ADDR_VERTEX_COUNT, 32'h0, 32'hffff_ffff, OKAY, "VERTEX_COUNT after a write");

    // Unused bits read 0
    write_register(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    read_expect(ADDR_IRQ_ENABLE, STICKY_BITS, 32'hffff_ffff, OKAY, "IRQ_ENABLE fields");
    write_register(ADDR_LOOP_START, 32'hffff_ffff);
    read_expect(ADDR_LOOP_START, 32'h3ff, 32'hffff_ffff, OKAY, "LOOP_START fields");
    write_register(ADDR_LOOP_END, 32'hffff_fc00);
    read_expect(ADDR_LOOP_END, 32'h0, 32'hffff_ffff, OKAY, "LOOP_END fields");
    write_register(ADDR_CTRL, 32'hffff_fffe);
    read_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, OKAY, "CTRL fields");

    // Partial strobes keep the other bytes
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_expect(ADDR_IRQ_ENABLE, 32'hffff_ffff, 4'b0010, OKAY, "IRQ_ENABLE byte 1");
    read_expect(ADDR_IRQ_ENABLE, 32'h0000_0300, 32'hffff_ffff, OKAY, "IRQ_ENABLE after byte 1");
    write_expect(ADDR_IRQ_ENABLE, 32'hffff_ffff, 4'b0100, OKAY, "IRQ_ENABLE byte 2");
    read_expect(ADDR_IRQ_ENABLE, 32'h0001_0300, 32'hffff_ffff, OKAY, "IRQ_ENABLE after byte 2");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'b1001, OKAY, "IRQ_ENABLE bytes 0 and 3");
    read_expect(ADDR_IRQ_ENABLE, 32'h0001_0300, 32'hffff_ffff, OKAY, "IRQ_ENABLE after bytes 0 and 3");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, 4'b0010, OKAY, "IRQ_ENABLE byte 1 cleared");
    read_expect(ADDR_IRQ_ENABLE, 32'h0001_0000, 32'hffff_ffff, OKAY, "IRQ_ENABLE after clearing byte 1");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_LOOP_START, 32'h155);
    write_expect(ADDR_LOOP_START, 32'h2aa, 4'b0001, OKAY, "LOOP_START byte 0");
    read_expect(ADDR_LOOP_START, 32'h1aa, 32'hffff_ffff, OKAY, "LOOP_START after byte 0");
    write_expect(ADDR_LOOP_START, 32'h2aa, 4'b0010, OKAY, "LOOP_START byte 1");
    read_expect(ADDR_LOOP_START, 32'h2aa, 32'hffff_ffff, OKAY, "LOOP_START after byte 1");
    write_expect(ADDR_LOOP_START, 32'h0, 4'b0000, OKAY, "LOOP_START without strobes");
    read_expect(ADDR_LOOP_START, 32'h2aa, 32'hffff_ffff, OKAY, "LOOP_START after a write without strobes");

    // Address first, then data first
    axi_write(ADDR_LOOP_END, 32'h123, 4'hf, 3, response);
    if (response != OKAY) begin
      fail($sformatf("LOOP_END write with the data late got %s", response_name(response)));
    end
    read_expect(ADDR_LOOP_END, 32'h123, 32'hffff_ffff, OKAY, "LOOP_END written with the data late");
    axi_write(ADDR_LOOP_END, 32'h321, 4'hf, -3, response);
    if (response != OKAY) begin
      fail($sformatf("LOOP_END write with the address late got %s", response_name(response)));
    end
    read_expect(ADDR_LOOP_END, 32'h321, 32'hffff_ffff, OKAY, "LOOP_END written with the address late");

    // Unlisted addresses, and the ignored low address bits
    unlisted = '{14'h0008, 14'h000c, 14'h0030, 14'h0100, 14'h1000, 14'h1ffc};
    foreach (unlisted[index]) begin
      read_expect(unlisted[index], 32'h0, 32'h0, DECERR, "unlisted address");
      write_expect(unlisted[index], 32'hffff_ffff, 4'hf, DECERR, "unlisted address");
    end
    read_expect(ADDR_ID + 14'd3, ID_VALUE, 32'hffff_ffff, OKAY, "ID with address bits 1:0 set");
    read_expect(ADDR_CONFIG + 14'd1, 32'(lanes), 32'hffff_ffff, OKAY, "CONFIG with address bit 0 set");
  endtask

  // STRIDE refusals, microcode and loop refusals while running, and a draw through it all
  task automatic refusals;
    logic [31:0] status;
    longint taken;
    longint first_taken;
    int k;
    int x;
    k = 6;

    // Values outside 1 to 4
    write_expect(ADDR_STRIDE, 32'h0, 4'hf, SLVERR, "STRIDE 0");
    write_expect(ADDR_STRIDE, 32'h5, 4'hf, SLVERR, "STRIDE 5");
    write_expect(ADDR_STRIDE, 32'h7, 4'hf, SLVERR, "STRIDE 7");
    read_expect(ADDR_STRIDE, 32'h1, 32'hffff_ffff, OKAY, "STRIDE after refused writes");
    for (int stride = 4; stride >= 1; stride--) begin
      write_register(ADDR_STRIDE, 32'(stride));
      read_expect(ADDR_STRIDE, 32'(stride), 32'hffff_ffff, OKAY, "STRIDE");
    end

    // The range check takes bits 2:0 after the strobes are applied
    write_register(ADDR_STRIDE, 32'h2);
    write_expect(ADDR_STRIDE, 32'h0000_0003, 4'b1110, OKAY, "STRIDE 3 without the strobe of byte 0");
    read_expect(ADDR_STRIDE, 32'h2, 32'hffff_ffff, OKAY, "STRIDE after a write without the strobe of byte 0");
    write_expect(ADDR_STRIDE, 32'hffff_ff00, 4'b1110, OKAY, "STRIDE 0 without the strobe of byte 0");
    read_expect(ADDR_STRIDE, 32'h2, 32'hffff_ffff, OKAY, "STRIDE after a zero byte 0 without its strobe");
    write_expect(ADDR_STRIDE, 32'h0000_0004, 4'b0000, OKAY, "STRIDE without strobes");
    read_expect(ADDR_STRIDE, 32'h2, 32'hffff_ffff, OKAY, "STRIDE after a write without strobes");
    write_expect(ADDR_STRIDE, 32'hffff_fffb, 4'hf, OKAY, "STRIDE 3 with bits 31:3 set");
    read_expect(ADDR_STRIDE, 32'h3, 32'hffff_ffff, OKAY, "STRIDE written with bits 31:3 set");
    write_expect(ADDR_STRIDE, 32'h0000_0104, 4'b0001, OKAY, "STRIDE 4 in byte 0 alone");
    read_expect(ADDR_STRIDE, 32'h4, 32'hffff_ffff, OKAY, "STRIDE written in byte 0 alone");
    write_expect(ADDR_STRIDE, 32'h0000_0205, 4'b0011, SLVERR, "STRIDE 5 in bytes 0 and 1");
    write_expect(ADDR_STRIDE, 32'hffff_fff8, 4'b0001, SLVERR, "STRIDE 0 in byte 0");
    read_expect(ADDR_STRIDE, 32'h4, 32'hffff_ffff, OKAY, "STRIDE after refused strobed writes");
    write_register(ADDR_STRIDE, 32'h1);

    // A beat in the input buffer refuses STRIDE
    start_output_check("draw through refused accesses");
    load_scale_program(SCALE_WRAPPED_START);
    drive_point();
    commit_constant(k);
    x = next_scale_value();
    expected_queue.push_back(scale_record(x, k, 1'b0));
    send_vertex(scale_beat(x), 1'b0, taken);
    wait_status(STATUS_INPUT_EMPTY, 32'h0, 20, "input buffer holding a beat");
    write_expect(ADDR_STRIDE, 32'h2, 4'hf, SLVERR, "STRIDE with a beat in the input buffer");
    read_expect(ADDR_STRIDE, 32'h1, 32'hffff_ffff, OKAY, "STRIDE after a refused write");

    // Running refuses the microcode, the loop bounds and STRIDE
    write_register(ADDR_CTRL, 32'h1);
    read_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, OKAY, "CTRL.RUN");
    wait_status(STATUS_RUNNING, STATUS_RUNNING, 20, "start");
    read_expect(microcode_address(SCALE_WRAPPED_START, 1'b0), 32'h0, 32'h0, SLVERR, "microcode read while running");
    read_expect(microcode_address(SCALE_WRAPPED_START, 1'b1), 32'h0, 32'h0, SLVERR, "microcode read while running");
    write_expect(microcode_address(SCALE_WRAPPED_START, 1'b0), 32'hffff_ffff, 4'hf, SLVERR, "microcode write while running");
    write_expect(microcode_address(SCALE_WRAPPED_START, 1'b1), 32'hffff_ffff, 4'hf, SLVERR, "microcode write while running");
    write_expect(ADDR_LOOP_START, 32'h0, 4'hf, SLVERR, "LOOP_START while running");
    write_expect(ADDR_LOOP_END, 32'h0, 4'hf, SLVERR, "LOOP_END while running");
    write_expect(ADDR_STRIDE, 32'h1, 4'hf, SLVERR, "STRIDE while running");
    read_expect(ADDR_LOOP_START, 32'(SCALE_WRAPPED_START), 32'hffff_ffff, OKAY, "LOOP_START after a refused write");
    read_expect(ADDR_LOOP_END, 32'((SCALE_WRAPPED_START + 7) % MICROCODE_WORDS), 32'hffff_ffff, OKAY,
                "LOOP_END after a refused write");

    // Finish the draw, whose loop body crosses the top of the microcode memory
    drive_point();
    scale_draw(7, k, 3, first_taken);
    wait_for_records(20000, "draw through refused accesses");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop");
    microcode_check(SCALE_WRAPPED_START, "microcode after refused writes");
    microcode_check((SCALE_WRAPPED_START + 1) % MICROCODE_WORDS, "microcode after refused writes");
  endtask

  // Clear RUN while batches wait for the output port, then set it again
  task automatic stop_and_resume;
    longint first_taken;
    int batch;
    int delivered;
    logic [31:0] status;
    int k;
    k = 9;
    batch = lanes * 64;
    start_output_check("stop and resume");
    load_scale_program(SCALE_START);
    write_register(ADDR_CTRL, 32'h1);
    drive_point();
    commit_constant(k);
    output_traffic = HELD;
    scale_draw(3 * batch, k, 0, first_taken);
    idle(600);
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop with the output port held");
    output_traffic = STEADY;
    while (output_index < 2 * batch && expected_queue.size() > 0) begin
      drive_point();
    end
    idle(300);
    delivered = output_index;
    if (delivered != 2 * batch) begin
      fail($sformatf("%0d records left while RUN was clear, expected the %0d of the two batches that had run",
                     delivered, 2 * batch));
    end
    read_expect(ADDR_STATUS, 32'h0, STATUS_RUNNING | STATUS_INPUT_EMPTY, OKAY, "STATUS while stopped with a batch waiting");
    write_expect(ADDR_STRIDE, 32'h1, 4'hf, SLVERR, "STRIDE while a batch waits");
    microcode_check(SCALE_START, "microcode while stopped");
    write_register(ADDR_CTRL, 32'h1);
    wait_for_records(40000, "stop and resume");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop");
  endtask

  // DRAW_DONE, its clearing and irq
  task automatic sticky_and_irq;
    read_expect(ADDR_STATUS, STATUS_DRAW_DONE, STICKY_BITS, OKAY, "STATUS.DRAW_DONE after draws");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    bus_idle(3);
    if (irq) begin
      fail("irq is high with IRQ_ENABLE 0");
    end
    write_register(ADDR_IRQ_ENABLE, STATUS_DRAW_DONE);
    bus_idle(3);
    if (!irq) begin
      fail("irq is low with DRAW_DONE set and enabled");
    end
    write_register(ADDR_STATUS, 32'h0);
    write_register(ADDR_STATUS, STATUS_WRITE_CONFLICT | STATUS_SFU_OVERLAP | 32'h7);
    read_expect(ADDR_STATUS, STATUS_DRAW_DONE | STATUS_INPUT_EMPTY | STATUS_OUTPUT_EMPTY, 32'hffff_ffff, OKAY,
                "STATUS after writes that clear nothing");
    write_register(ADDR_STATUS, STATUS_DRAW_DONE);
    read_expect(ADDR_STATUS, STATUS_INPUT_EMPTY | STATUS_OUTPUT_EMPTY, 32'hffff_ffff, OKAY, "STATUS after clearing DRAW_DONE");
    bus_idle(3);
    if (irq) begin
      fail("irq stays high after DRAW_DONE was cleared");
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // A write and a read offered together
  task automatic write_and_read_together;
    int write_response;
    int read_response;
    logic [31:0] data;
    axi_write_and_read(ADDR_LOOP_START, 32'h0ab, write_response, read_response, data);
    if (write_response != OKAY || read_response != OKAY || data != 32'h0ab) begin
      fail($sformatf("LOOP_START written and read together: %s, %s with %08h, expected 000000ab",
                     response_name(write_response), response_name(read_response), data));
    end
    write_expect(microcode_address(SCRATCH_WORD + 3, 1'b0), 32'h7777_8888, 4'hf, OKAY, "microcode lower half");
    axi_write_and_read(microcode_address(SCRATCH_WORD + 3, 1'b1), 32'h9999_aaaa, write_response, read_response, data);
    if (write_response != OKAY || read_response != OKAY || data != 32'h9999_aaaa) begin
      fail($sformatf("microcode upper half written and read together: %s, %s with %08h, expected 9999aaaa",
                     response_name(write_response), response_name(read_response), data));
    end
    microcode_known[SCRATCH_WORD + 3] = 64'h9999_aaaa_7777_8888;
    microcode_known_valid[SCRATCH_WORD + 3] = 1'b1;
    microcode_check(SCRATCH_WORD + 3, "microcode written and read together");
  endtask

  // A read offered while a write is not yet complete, which the slave must serve after the write
  task automatic write_read_orders;
    int write_response;
    int read_response;
    logic [31:0] data;
    logic [31:0] value;
    int delays[5][4];
    string shapes[5];
    delays = '{'{0, 3, 0, 0}, '{3, 0, 0, 0}, '{0, 4, 1, 0}, '{5, 2, 2, 0}, '{0, 0, 0, 6}};
    shapes = '{"address with the read, data 3 bus cycles later", "data with the read, address 3 bus cycles later",
               "address, the read a cycle later, data 4 cycles after the address",
               "data, the read with it, address 3 cycles later", "address, data and read together, bready 6 cycles late"};
    foreach (delays[index]) begin
      value = 32'($urandom_range(1023, 1));
      axi_write_with_read(ADDR_LOOP_END, value, delays[index][0], delays[index][1], delays[index][2], delays[index][3],
                          write_response, read_response, data);
      if (write_response != OKAY || read_response != OKAY || data != value) begin
        fail($sformatf("LOOP_END, %s: write %s, read %s with %08h, expected %08h", shapes[index],
                       response_name(write_response), response_name(read_response), data, value));
      end
    end

    // The same on the upper half of a microword
    write_expect(microcode_address(SCRATCH_WORD + 4, 1'b0), 32'h1357_9bdf, 4'hf, OKAY, "microcode lower half");
    axi_write_with_read(microcode_address(SCRATCH_WORD + 4, 1'b1), 32'h2468_ace0, 0, 3, 0, 0, write_response, read_response, data);
    if (write_response != OKAY || read_response != OKAY || data != 32'h2468_ace0) begin
      fail($sformatf("microcode upper half, address with the read and data later: write %s, read %s with %08h",
                     response_name(write_response), response_name(read_response), data));
    end
    microcode_known[SCRATCH_WORD + 4] = 64'h2468_ace0_1357_9bdf;
    microcode_known_valid[SCRATCH_WORD + 4] = 1'b1;
    microcode_check(SCRATCH_WORD + 4, "microcode written with a read waiting");
  endtask

  task automatic test_axi;
    logic [31:0] count;
    axi_response_delay_limit = 3;
    progress("register fields, strobes and decode");
    register_fields();
    progress("microcode readback and holding register");
    microcode_readback();
    holding_register_strobes();
    progress("refused accesses");
    refusals();
    progress("stop and resume");
    stop_and_resume();
    progress("sticky bits and irq");
    sticky_and_irq();
    progress("write and read together");
    write_and_read_together();
    progress("a read waiting for a write");
    write_read_orders();
    read_register(ADDR_VERTEX_COUNT, count);
    if (count != 32'(records_since_reset)) begin
      fail($sformatf("VERTEX_COUNT reads %0d, %0d records were taken", count, records_since_reset));
    end
  endtask

  // Reset both domains at the start of a run
  task automatic power_on_reset;
    logic [31:0] data;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    idle(16);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    idle(3);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    drive_point();
    wait_core_out_of_reset();
    read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, OKAY, "ID");
    read_register(ADDR_CONFIG, data);
    if (data < 1 || data > 3) begin
      fail($sformatf("CONFIG reads %08h, LANES must be 1 to 3", data));
    end else begin
      lanes = int'(data);
    end
    progress($sformatf("out of reset, LANES %0d", lanes));

    // Keep the engine idle for a while, with every unit gate closed
    units_idle = 1'b1;
    idle(16);
    units_idle = 1'b0;
  endtask
