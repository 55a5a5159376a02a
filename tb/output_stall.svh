// Output port stalls

  // Cycles from STATUS.INPUT_EMPTY until the last retire of a batch has reached the output buffer
  localparam int RETIRE_MARGIN = 64;

  // Trace excerpt around the first lost cycle
  localparam int TRACE_BEFORE = 40;
  localparam int TRACE_AFTER = 16;

  // State of the open stall window
  int stall_waiting = 0;
  int stall_lost_cycles = 0;
  int stall_changed_holds = 0;
  int stall_first_lost = -1;
  string stall_trace = "";
  bit stall_was_held = 1'b0;
  logic [256:0] stall_held_record;

  // Stall segments still to run, high cycles then low cycles
  int stall_highs[$];
  int stall_lows[$];

  // Judge every cycle of a window in which records wait: T taken, . out_ready low, - out_ready high without a record
  always @(posedge clk) begin
    if (stall_window) begin
      if (stall_was_held && (!out_valid || {out_last, out_data} != stall_held_record)) begin
        stall_changed_holds++;
      end
      if (out_valid && out_ready) begin
        stall_trace = {stall_trace, "T"};
        stall_waiting--;
      end else if (!out_ready) begin
        stall_trace = {stall_trace, "."};
      end else begin
        stall_trace = {stall_trace, "-"};
        stall_lost_cycles++;
        if (stall_first_lost < 0) begin
          stall_first_lost = stall_trace.len() - 1;
        end
      end
      stall_was_held = out_valid && !out_ready;
      stall_held_record = {out_last, out_data};
      if (stall_waiting <= 0) begin
        stall_window = 1'b0;
        stall_was_held = 1'b0;
      end
    end
  end

  // Queue the directed segments
  task automatic plan_stall_segments;
    stall_highs.delete();
    stall_lows.delete();

    // Stalls of 1 to 5 cycles after 1 to 7 records
    for (int low = 1; low <= 5; low++) begin
      for (int high = 1; high <= 7; high++) begin
        stall_highs.push_back(high);
        stall_lows.push_back(low);
      end
    end

    // A record in every second, third or fourth cycle
    for (int period = 2; period <= 4; period++) begin
      repeat (8) begin
        stall_highs.push_back(1);
        stall_lows.push_back(period - 1);
      end
    end

    // Long stalls
    stall_highs = {stall_highs, 4, 3, 2, 6};
    stall_lows = {stall_lows, 7, 10, 11, 16};
  endtask

  // Build the out_ready bits of one window, opening with its own segment, then directed and random segments
  task automatic queue_window_pattern(input int records, input int open_high, input int open_low, output int segments,
                                      output int directed);
    int high;
    int low;
    int highs;
    ready_pattern.delete();
    high = open_high;
    low = open_low;
    highs = 0;
    segments = 0;
    directed = 0;
    forever begin
      repeat (high) ready_pattern.push_back(1'b1);
      repeat (low) ready_pattern.push_back(1'b0);
      highs += high;
      segments++;
      if (highs >= records) begin
        break;
      end
      if (stall_highs.size() > 0) begin
        high = stall_highs.pop_front();
        low = stall_lows.pop_front();
        directed++;
      end else begin
        high = $urandom_range(8, 1);
        low = $urandom_range(6, 1);
      end
    end
  endtask

  // Print the trace around the first lost cycle of a window
  function automatic string trace_excerpt(input string trace, input int position);
    int first;
    int last;
    first = position > TRACE_BEFORE ? position - TRACE_BEFORE : 0;
    last = position + TRACE_AFTER < trace.len() ? position + TRACE_AFTER : trace.len() - 1;
    return {first > 0 ? "..." : "", trace.substr(first, last), last < trace.len() - 1 ? "..." : ""};
  endfunction

  // Let batches fill the output buffers with out_ready low, then drain them under stall patterns
  task automatic test_output_stall;
    string label;
    bit loaded;
    bit reported;
    longint started;
    longint taken;
    longint window_start;
    int vertex_count;
    int state_count;
    int stride;
    int batch_beats;
    int vertex_taken;
    int state_taken;
    int draw_beats;
    int batch_start;
    int closed_batches;
    int records;
    int window;
    int segments;
    int directed;
    int lost_before;
    int lost;
    int waited;
    int open_highs[4] = '{6, 1, 4, 2};
    int open_lows[4] = '{1, 3, 5, 2};
    label = "workload with output stalls";
    start_case("workload", label, loaded);
    if (!loaded) begin
      return;
    end
    vertex_count = int'(case_meta[0]);
    state_count = int'(case_meta[1]);
    stride = int'(case_meta[5]);
    batch_beats = lanes * lane_quota(stride) * stride;
    vertex_taken = 0;
    state_taken = 0;
    draw_beats = 0;
    batch_start = 0;
    window = 0;
    reported = 1'b0;
    plan_stall_segments();
    started = cycle;
    output_traffic = HELD;
    drive_point();
    while (vertex_taken < vertex_count) begin

      // Send beats until two batches have closed, with out_ready low
      closed_batches = 0;
      records = 0;
      while (vertex_taken < vertex_count && closed_batches < 2) begin
        while (state_taken < state_count && int'(case_state[state_taken][159:144]) <= vertex_taken) begin
          send_state(case_state[state_taken][135:128], case_state[state_taken][127:0], case_state[state_taken][136], taken);
          state_taken++;
        end
        send_vertex(case_vertex[vertex_taken][255:0], case_vertex[vertex_taken][256], taken);
        if (case_vertex[vertex_taken][256] || (draw_beats + 1) % batch_beats == 0) begin
          records += (vertex_taken + 1 - batch_start + stride - 1) / stride;
          batch_start = vertex_taken + 1;
          closed_batches++;
        end
        draw_beats = case_vertex[vertex_taken][256] ? 0 : draw_beats + 1;
        vertex_taken++;
      end
      while (vertex_taken == vertex_count && state_taken < state_count) begin
        send_state(case_state[state_taken][135:128], case_state[state_taken][127:0], case_state[state_taken][136], taken);
        state_taken++;
      end

      // Wait until the sequencer has read every beat and the last records are written
      wait_status(STATUS_INPUT_EMPTY, STATUS_INPUT_EMPTY, 2000, $sformatf("%s, window %0d", label, window));
      idle(RETIRE_MARGIN);
      if (out_ready || !out_valid) begin
        fail($sformatf("%s, window %0d: out_valid is %0b with %0d records written and out_ready held low", label, window,
                       out_valid, records));
      end

      // Drain the batches under the stall pattern
      queue_window_pattern(records, open_highs[window % 4], open_lows[window % 4], segments, directed);
      stall_waiting = records;
      stall_trace = "";
      stall_first_lost = -1;
      stall_changed_holds = 0;
      stall_was_held = 1'b0;
      lost_before = stall_lost_cycles;
      window_start = cycle;
      stall_window_armed = 1'b1;
      output_traffic = PATTERN;
      waited = 0;
      while ((stall_window_armed || stall_window) && waited < 40 * records + 1000) begin
        drive_point();
        waited++;
      end
      if (stall_window_armed || stall_window) begin
        fail($sformatf("%s, window %0d: %0d of %0d records did not leave within %0d cycles", label, window, stall_waiting,
                       records, waited));
        stall_window_armed = 1'b0;
        stall_window = 1'b0;
      end
      output_traffic = HELD;

      // Report the window
      lost = stall_lost_cycles - lost_before;
      progress($sformatf("window %0d: %0d records written before cycle %0d, drained in %0d cycles under %0d segments (%0d directed), %0d cycles lost",
                         window, records, window_start, stall_trace.len(), segments, directed, lost));
      if (lost > 0) begin
        fail($sformatf("%s, window %0d: out_valid low with records waiting in %0d cycles with out_ready high", label, window,
                       lost));
        if (!reported) begin
          $display("first lost cycle at trace position %0d (T taken, . out_ready low, - out_ready high and out_valid low):",
                   stall_first_lost);
          $display("  %s", trace_excerpt(stall_trace, stall_first_lost));
          reported = 1'b1;
        end
      end
      if (stall_changed_holds > 0) begin
        fail($sformatf("%s, window %0d: out_valid, out_data or out_last changed in %0d cycles after a cycle with out_ready low",
                       label, window, stall_changed_holds));
      end
      window++;
    end

    // Check the run as a whole
    output_traffic = STEADY;
    wait_for_records(20000, label);
    if (stall_highs.size() > 0) begin
      fail($sformatf("%s: %0d directed stall segments did not fit into the windows", label, stall_highs.size()));
    end
    progress($sformatf("%0d windows, %0d cycles lost in all", window, stall_lost_cycles));
    finish_case("workload", label, started);
  endtask
