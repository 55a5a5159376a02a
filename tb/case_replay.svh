// Replay of the generated cases

  // Loaded case
  logic [63:0] case_microcode[MICROCODE_WORDS];
  logic [47:0] case_setup[SETUP_LIMIT];
  logic [259:0] case_vertex[VERTEX_LIMIT];
  logic [159:0] case_state[STATE_LIMIT];
  logic [259:0] case_output[OUTPUT_LIMIT];
  logic [31:0] case_meta[8];
  int case_setup_count = 0;
  int case_loop_start = 0;
  int case_loop_end = 0;

  // Replay progress, seen by tests that act during a replay
  bit case_traffic = 1'b0;
  bit case_aborted = 1'b0;
  bit core_reset_hit = 1'b0;
  bit hold_final_checks = 1'b0;

  function automatic int lane_quota(input int stride);
    case (stride)
      1: return 64;
      2: return 32;
      3: return 20;
      default: return 16;
    endcase
  endfunction

  // Read the files of one case and check that they agree with each other
  task automatic load_case(input string name, output bit loaded);
    string base;
    int vertex_count;
    int state_count;
    int output_count;
    base = {case_folder, name};
    loaded = 1'b0;

    // Fill with values that no file entry can hold
    for (int index = 0; index < 8; index++) begin
      case_meta[index] = 32'hdead_beef;
    end
    for (int index = 0; index < MICROCODE_WORDS; index++) begin
      case_microcode[index] = 64'hbad0_bad0_bad0_bad0;
    end
    for (int index = 0; index < SETUP_LIMIT; index++) begin
      case_setup[index] = '0;
    end
    for (int index = 0; index < VERTEX_LIMIT; index++) begin
      case_vertex[index] = {4'hf, 256'h0};
    end
    for (int index = 0; index < STATE_LIMIT; index++) begin
      case_state[index] = {16'h0, 7'h7f, 137'h0};
    end
    for (int index = 0; index < OUTPUT_LIMIT; index++) begin
      case_output[index] = {4'hf, 256'h0};
    end

    // Read the files
    $readmemh({base, ".meta.hex"}, case_meta);
    if (case_meta[6] != 0 || case_meta[7] != 0) begin
      fail($sformatf("case %s: %s.meta.hex is missing or malformed", name, base));
      return;
    end
    vertex_count = int'(case_meta[0]);
    state_count = int'(case_meta[1]);
    output_count = int'(case_meta[2]);
    if (vertex_count > VERTEX_LIMIT || state_count > STATE_LIMIT || output_count > OUTPUT_LIMIT) begin
      fail($sformatf("case %s: %0d vertex, %0d state and %0d output entries exceed the bench's arrays", name,
                     vertex_count, state_count, output_count));
      return;
    end
    $readmemh({base, ".ucode.hex"}, case_microcode);
    $readmemh({base, ".setup.hex"}, case_setup);
    if (vertex_count > 0) begin
      $readmemh({base, ".vtx.hex"}, case_vertex);
    end
    if (state_count > 0) begin
      $readmemh({base, ".st.hex"}, case_state);
    end
    if (output_count > 0) begin
      $readmemh({base, ".out.hex"}, case_output);
    end

    // Check the entry counts against meta
    if (case_microcode[0] == 64'hbad0_bad0_bad0_bad0 || case_microcode[MICROCODE_WORDS - 1] == 64'hbad0_bad0_bad0_bad0) begin
      fail($sformatf("case %s: %s.ucode.hex is missing or short", name, base));
      return;
    end
    if (vertex_count > 0 && (case_vertex[vertex_count - 1][259:257] != 0 ||
                             (vertex_count < VERTEX_LIMIT && case_vertex[vertex_count][259:257] == 0))) begin
      fail($sformatf("case %s: %s.vtx.hex does not hold %0d entries", name, base, vertex_count));
      return;
    end
    if (state_count > 0 && (case_state[state_count - 1][143:137] != 0 ||
                            (state_count < STATE_LIMIT && case_state[state_count][143:137] == 0))) begin
      fail($sformatf("case %s: %s.st.hex does not hold %0d entries", name, base, state_count));
      return;
    end
    if (output_count > 0 && (case_output[output_count - 1][259:257] != 0 ||
                             (output_count < OUTPUT_LIMIT && case_output[output_count][259:257] == 0))) begin
      fail($sformatf("case %s: %s.out.hex does not hold %0d entries", name, base, output_count));
      return;
    end
    if (int'(case_meta[3]) != lanes) begin
      fail($sformatf("case %s was made for LANES %0d, but CONFIG.LANES reads %0d", name, case_meta[3], lanes));
      return;
    end
    if (case_meta[5] < 1 || case_meta[5] > 4) begin
      fail($sformatf("case %s: stride %0d in meta is out of range", name, case_meta[5]));
      return;
    end
    for (int index = 1; index < state_count; index++) begin
      if (case_state[index][159:144] < case_state[index - 1][159:144]) begin
        fail($sformatf("case %s: state beat %0d has a smaller order than the beat before it", name, index));
        return;
      end
    end

    // Find the end of the setup writes and the loop bounds
    case_setup_count = -1;
    case_loop_start = 0;
    case_loop_end = 0;
    for (int index = 0; index < SETUP_LIMIT; index++) begin
      if (case_setup[index][47:32] == 16'hffff) begin
        case_setup_count = index;
        break;
      end
      if (case_setup[index][47:32] == 16'(ADDR_LOOP_START)) begin
        case_loop_start = int'(case_setup[index][9:0]);
      end
      if (case_setup[index][47:32] == 16'(ADDR_LOOP_END)) begin
        case_loop_end = int'(case_setup[index][9:0]);
      end
    end
    if (case_setup_count < 0) begin
      fail($sformatf("case %s: %s.setup.hex is missing or has no closing ffff entry", name, base));
      return;
    end
    loaded = 1'b1;
  endtask

  // Write the case's loop body and every other word that it sets
  task automatic load_case_microcode;
    int body;
    int written;
    body = (case_loop_end - case_loop_start + MICROCODE_WORDS) % MICROCODE_WORDS;
    written = 0;
    for (int index = 0; index < MICROCODE_WORDS; index++) begin
      if (case_microcode[index] != 0 || (index - case_loop_start + MICROCODE_WORDS) % MICROCODE_WORDS <= body) begin
        if (!microcode_known_valid[index] || microcode_known[index] != case_microcode[index]) begin
          microcode_write(index, case_microcode[index]);
          written++;
        end
      end
    end
    progress($sformatf("microcode loaded, %0d words written, loop %0d to %0d", written, case_loop_start, case_loop_end));
  endtask

  // Idle cycles before a vertex beat, where -1 first waits for the records of closed batches
  function automatic int vertex_gap(input int traffic, input bit closes_batch);
    int draw;
    draw = $urandom_range(99, 0);
    case (traffic)
      RANDOM: return draw < 60 ? 0 : draw < 90 ? $urandom_range(3, 1) : $urandom_range(24, 4);
      SLOW_VERTICES: return $urandom_range(40, 4);
      WAITS_BEFORE_CLOSE: return closes_batch ? -1 : 0;
      default: return 0;
    endcase
  endfunction

  // Idle cycles before a state beat, where -1 first waits for the records of closed batches
  function automatic int state_gap(input int traffic);
    int draw;
    draw = $urandom_range(99, 0);
    if (traffic == DRAIN_BEFORE_STATE) begin
      return -1;
    end
    if (traffic == STEADY || traffic == WAITS_BEFORE_CLOSE) begin
      return 0;
    end
    return draw < 60 ? 0 : draw < 90 ? $urandom_range(3, 1) : $urandom_range(24, 4);
  endfunction

  // Offer the vertex and state beats in the order that the case file fixes
  task automatic drive_case_inputs(input int traffic);
    int vertex_count;
    int state_count;
    int vertex_taken;
    int state_taken;
    int vertex_wait;
    int state_wait;
    int draw_beats;
    int batch_beats;
    int batch_start;
    int closed_vertices;
    int stride;
    int loop_length;
    bit vertex_offered;
    bit state_offered;
    bit vertex_permitted;
    bit state_permitted;
    vertex_count = int'(case_meta[0]);
    state_count = int'(case_meta[1]);
    stride = int'(case_meta[5]);
    batch_beats = lanes * lane_quota(stride) * stride;
    loop_length = (case_loop_end - case_loop_start + MICROCODE_WORDS) % MICROCODE_WORDS + 1;
    vertex_taken = 0;
    state_taken = 0;
    draw_beats = 0;
    batch_start = 0;
    closed_vertices = 0;
    vertex_offered = 1'b0;
    state_offered = 1'b0;
    vertex_wait = vertex_count > 0 ? vertex_gap(traffic, case_vertex[0][256]) : 0;
    state_wait = state_gap(traffic);
    drive_point();
    forever begin

      // Choose what to offer in this cycle
      vertex_permitted = vertex_taken < vertex_count &&
                         (state_taken == state_count || int'(case_state[state_taken][159:144]) > vertex_taken);
      state_permitted = state_taken < state_count && int'(case_state[state_taken][159:144]) <= vertex_taken;
      if (!vertex_offered && vertex_permitted) begin

        // Let a batch close only near the end of the batch before it, so that the sequencer runs dry there
        if (vertex_wait < 0 && output_index + 2 * lanes >= closed_vertices) begin
          vertex_wait = $urandom_range(3 * loop_length, 0);
        end
        if (vertex_wait > 0) begin
          vertex_wait--;
        end else if (vertex_wait == 0) begin
          vertex_offered = 1'b1;
        end
      end
      if (!state_offered && state_permitted) begin

        // Let the closed batches drain before a state beat, so that the commit meets an empty pipeline
        if (state_wait < 0 && output_index >= closed_vertices) begin
          state_wait = 3 * loop_length;
        end
        if (state_wait > 0) begin
          state_wait--;
        end else if (state_wait == 0) begin
          state_offered = 1'b1;
        end
      end

      // Drive the ports, with changing data while nothing is offered
      vtx_valid = vertex_offered;
      vtx_data = vertex_offered ? case_vertex[vertex_taken][255:0] : {8{$urandom}};
      vtx_last = vertex_offered ? case_vertex[vertex_taken][256] : 1'($urandom);
      st_valid = state_offered;
      st_addr = state_offered ? case_state[state_taken][135:128] : 8'($urandom);
      st_data = state_offered ? case_state[state_taken][127:0] : {4{$urandom}};
      st_last = state_offered ? case_state[state_taken][136] : 1'($urandom);
      if (vertex_taken == vertex_count && state_taken == state_count) begin
        break;
      end

      // Count the beats taken at the edge
      @(posedge clk);
      if (core_reset_hit) begin
        case_aborted = 1'b1;
        break;
      end
      if (vtx_valid && vtx_ready) begin
        if (case_vertex[vertex_taken][256] || (draw_beats + 1) % batch_beats == 0) begin
          closed_vertices += (vertex_taken + 1 - batch_start + stride - 1) / stride;
          batch_start = vertex_taken + 1;
        end
        draw_beats = case_vertex[vertex_taken][256] ? 0 : draw_beats + 1;
        vertex_taken++;
        vertex_offered = 1'b0;
        if (vertex_taken < vertex_count) begin
          vertex_wait = vertex_gap(traffic, case_vertex[vertex_taken][256] || (draw_beats + 1) % batch_beats == 0);
        end
      end
      if (st_valid && st_ready) begin

        // Hold the next vertex beat after a commit, so that a wrong swap has time to act
        if (traffic == DRAIN_BEFORE_STATE && st_last && !vertex_offered) begin
          vertex_wait = 3 * loop_length;
        end
        state_taken++;
        state_offered = 1'b0;
        state_wait = state_gap(traffic);
      end
      #(skew_ns);
    end
  endtask

  // Wait until every expected record has been taken
  task automatic wait_for_records(input longint limit, input string what);
    longint waited;
    waited = 0;
    while (expected_queue.size() != 0) begin
      @(posedge clk);
      if (core_reset_hit) begin
        case_aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d records did not come within %0d cycles", what, expected_queue.size(), limit));
        expected_queue.delete();
        break;
      end
    end
    #(skew_ns);
  endtask

  // Load a case, make its setup writes, queue its records and set CTRL.RUN
  task automatic start_case(input string name, input string label, output bit loaded);
    logic [31:0] status;
    case_aborted = 1'b0;
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    progress($sformatf("case %s: %0d vertex beats, %0d state beats, %0d records, stride %0d", label, case_meta[0],
                       case_meta[1], case_meta[2], case_meta[5]));

    // Load the program and the registers while the sequencer is stopped
    read_register(ADDR_STATUS, status);
    if (status & STATUS_RUNNING) begin
      fail($sformatf("case %s: STATUS.RUNNING is set before the case starts", name));
    end
    load_case_microcode();
    write_register(ADDR_STATUS, STICKY_BITS);
    for (int index = 0; index < case_setup_count; index++) begin
      write_expect(case_setup[index][45:32], case_setup[index][31:0], 4'hf, OKAY, $sformatf("case %s setup write %0d", name, index));
    end

    // Queue the records and start
    start_output_check(label);
    for (int index = 0; index < int'(case_meta[2]); index++) begin
      expected_queue.push_back(case_output[index][256:0]);
    end
    write_register(ADDR_CTRL, 32'h1);
  endtask

  // Check that no record follows the last one, check STATUS and VERTEX_COUNT, and stop the sequencer
  task automatic finish_case(input string name, input string label, input longint started);
    logic [31:0] status;
    logic [31:0] count;

    // No record may follow the last one, and every unit is idle
    units_idle = 1'b1;
    idle(64);
    units_idle = 1'b0;
    wait (!hold_final_checks);

    // Check STATUS and VERTEX_COUNT
    read_register(ADDR_STATUS, status);
    if ((status & STICKY_BITS) != case_meta[4]) begin
      fail($sformatf("case %s: STATUS sticky bits read %08h, expected %08h", label, status & STICKY_BITS, case_meta[4]));
    end
    if ((status & (STATUS_INPUT_EMPTY | STATUS_OUTPUT_EMPTY)) != (STATUS_INPUT_EMPTY | STATUS_OUTPUT_EMPTY)) begin
      fail($sformatf("case %s: STATUS reads %08h after the last record, expected INPUT_EMPTY and OUTPUT_EMPTY", label, status));
    end
    read_register(ADDR_VERTEX_COUNT, count);
    if (count != 32'(records_since_reset)) begin
      fail($sformatf("case %s: VERTEX_COUNT reads %0d, %0d records were taken since the core reset", label, count,
                     records_since_reset));
    end

    // Stop the sequencer
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, $sformatf("case %s stop", name));
    progress($sformatf("case %s: %0d records in %0d cycles, %0d differ", label, output_index, cycle - started, output_mismatches));
  endtask

  // Replay one case and check its records and STATUS
  task automatic replay_case(input string name, input int traffic);
    bit loaded;
    longint started;
    longint limit;
    string label;
    label = traffic == STEADY ? name : traffic == RANDOM ? {name, " with gaps"} :
            traffic == SLOW_VERTICES ? {name, " with a slow vertex source"} :
            traffic == DRAIN_BEFORE_STATE ? {name, " with drains before state beats"} : {name, " with waits before batches close"};
    start_case(name, label, loaded);
    if (!loaded) begin
      return;
    end

    // Run the traffic
    output_traffic = traffic == STEADY || traffic == WAITS_BEFORE_CLOSE || traffic == DRAIN_BEFORE_STATE ? STEADY : RANDOM;
    started = cycle;
    limit = 400 * (longint'(case_meta[0]) + longint'(case_meta[2])) + 20000;
    if (traffic == WAITS_BEFORE_CLOSE || traffic == SLOW_VERTICES || traffic == DRAIN_BEFORE_STATE) begin
      limit += 1600 * longint'(case_meta[0]);
    end
    case_traffic = 1'b1;
    drive_case_inputs(traffic);
    if (!case_aborted) begin
      wait_for_records(limit, label);
    end
    case_traffic = 1'b0;
    output_traffic = STEADY;
    if (case_aborted) begin
      progress($sformatf("case %s stopped by the core reset after %0d of %0d records", label, output_index, case_meta[2]));
      return;
    end
    finish_case(name, label, started);
  endtask
