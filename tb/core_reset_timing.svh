// Core reset against single AXI accesses

  // Accesses placed against an edge of rst_n
  localparam int STATUS_READ = 0;
  localparam int REGISTER_READ = 1;
  localparam int REGISTER_WRITE = 2;
  localparam int MICROCODE_READ = 3;
  localparam int MICROCODE_WRITE = 4;
  localparam int ACCESS_KINDS = 5;

  localparam int TIMING_WORD = SCRATCH_WORD + 16;
  localparam int HOLDING_WORD = TIMING_WORD + 19;
  localparam int SECOND_RESPONSE_WATCH = 12;

  // Cycle number of the latest axi_clk edge
  longint bus_edge_cycle = 0;

  always @(posedge bus_clk) begin
    bus_edge_cycle = cycle;
  end

  // Expected view of the core reset in the AXI domain, as the bus edges whose decisions see it
  longint reset_seen_from = 0;
  longint reset_seen_until = 0;

  // Expected view of the core reset in the core domain: edge R, and the edge at which its registered copy rises
  longint core_reset_edge = 0;
  longint core_copy_rises = 0;

  function automatic longint next_bus_edge(input longint after_cycle);
    return ((after_cycle + 1) % 2 == bus_edge_cycle % 2) ? after_cycle + 1 : after_cycle + 2;
  endfunction

  function automatic bit reset_seen_at(input longint decision_cycle);
    return decision_cycle >= reset_seen_from && decision_cycle < reset_seen_until;
  endfunction

  // The slave samples the core reset on two axi_clk edges, so it acts on the third edge after an assertion
  function automatic void expect_reset_asserted(input longint asserted_cycle);
    reset_seen_from = next_bus_edge(asserted_cycle) + 4;
    reset_seen_until = 64'h7fff_ffff_ffff_ffff;
    core_reset_edge = asserted_cycle + 1;
    core_copy_rises = 64'h7fff_ffff_ffff_ffff;
  endfunction

  // The core domain leaves reset on the second clk edge after the release, and the slave sees that two bus edges later
  function automatic void expect_reset_released(input longint released_cycle);
    reset_seen_until = next_bus_edge(released_cycle + 2) + 4;
    core_copy_rises = released_cycle + 3;
  endfunction

  function automatic string access_name(input int kind);
    case (kind)
      STATUS_READ: return "AXI_STATUS read";
      REGISTER_READ: return "register read";
      REGISTER_WRITE: return "register write";
      MICROCODE_READ: return "microcode read";
      default: return "microcode write";
    endcase
  endfunction

  // Clock edges from the slave's hand-over to the core's acknowledge, for an access that the core performs
  function automatic int acknowledge_edges(input int kind);
    case (kind)
      MICROCODE_READ: return 5;
      MICROCODE_WRITE: return 3;
      default: return 1;
    endcase
  endfunction

  // Expected answer of an access taken at edge taken_cycle, under the reset views above
  // The core decides on its registered copy of the reset, which reads low from edge R + 1 up to the edge at which it rises.
  // An access handed over on or after that edge therefore meets no reset, and is served in full.
  task automatic expect_answer(input int kind, input longint taken_cycle, output int response, output longint answer_cycle,
                               output longint acknowledged);
    longint refused;
    acknowledged = taken_cycle + acknowledge_edges(kind);
    if (kind == STATUS_READ) begin
      response = OKAY;
      answer_cycle = taken_cycle;
    end else if (reset_seen_at(taken_cycle)) begin
      response = SLVERR;
      answer_cycle = taken_cycle;
    end else if (acknowledged <= core_reset_edge || taken_cycle >= core_copy_rises) begin
      response = OKAY;
      answer_cycle = next_bus_edge(acknowledged);
    end else begin
      response = SLVERR;
      refused = taken_cycle + 1 > core_reset_edge + 1 ? taken_cycle + 1 : core_reset_edge + 1;
      answer_cycle = next_bus_edge(refused);
    end
  endtask

  // One access offered at a bus drive point, with the response channel ready from the start
  // The answer edge is the bus edge that registered the response, one before the edge that takes it.
  task automatic timed_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output int response, output logic [31:0] read_data, output longint taken_cycle,
                              output longint answer_cycle);
    int waited;
    bit answered;
    axi_acquire();
    response = NO_RESPONSE;
    read_data = '0;
    taken_cycle = -1;
    answer_cycle = -1;
    answered = 1'b0;
    s_axi_awaddr = address;
    s_axi_araddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = write;
    s_axi_wvalid = write;
    s_axi_arvalid = !write;
    s_axi_bready = write;
    s_axi_rready = !write;
    for (waited = 0; waited < AXI_WAIT_LIMIT && !answered; waited++) begin
      @(posedge bus_clk);
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
        taken_cycle = cycle;
      end
      if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
        response = write ? s_axi_bresp : s_axi_rresp;
        read_data = s_axi_rdata;
        answer_cycle = cycle - 2;
        answered = 1'b1;
      end
      #(skew_ns);
      if (taken_cycle >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!answered) begin
      fail($sformatf("%s 0x%04h: no response within %0d bus cycles", write ? "write" : "read", address, AXI_WAIT_LIMIT));
    end

    // Hold the response channels closed, so that a second response would stay visible
    for (int edge_count = 0; edge_count < SECOND_RESPONSE_WATCH; edge_count++) begin
      @(posedge bus_clk);
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("%s 0x%04h: a second response (bvalid %0b, rvalid %0b) followed the one at cycle %0d",
                       write ? "write" : "read", address, s_axi_bvalid, s_axi_rvalid, answer_cycle));
        break;
      end
    end
    axi_release();
  endtask

  // Set STATUS.DRAW_DONE with a draw of one vertex, so that an IRQ_ENABLE write shows on irq
  task automatic draw_one_vertex;
    int k;
    int x;
    longint taken;
    logic [31:0] status;
    k = $urandom_range(40, 3);
    x = next_scale_value();
    start_output_check("draw before an access against the core reset");
    load_scale_program(SCALE_START);
    write_register(ADDR_CTRL, 32'h1);
    drive_point();
    commit_constant(k);
    expected_queue.push_back(scale_record(x, k, 1'b1));
    send_vertex(scale_beat(x), 1'b1, taken);
    wait_for_records(20000, "draw before an access against the core reset");
    write_register(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 32'h0, 200, "stop before an access against the core reset");
    read_register(ADDR_STATUS, status);
    if (!(status & STATUS_DRAW_DONE)) begin
      fail($sformatf("STATUS reads %08h after a draw, DRAW_DONE is not set", status));
    end
  endtask

  // Holding register after a write against the core reset
  int holding_wrong = 0;

  // Write byte 0 of the upper half of HOLDING_WORD, which also copies the rest of the holding register into it
  // Only bytes 3 to 1 show the holding register, so each judged write flips bit 31 of the upper half it replaces.
  task automatic holding_check(input logic [31:0] lower, input logic [31:0] holding_high, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] upper;
    data = {~holding_high[31:8], holding_high[7:0] ^ 8'($urandom_range(255, 1))};
    expected = {holding_high[31:8], data[7:0]};
    write_expect(microcode_address(HOLDING_WORD, 1'b1), data, 4'h1, OKAY, {what, ", then a byte 0 write"});
    read_register(microcode_address(HOLDING_WORD, 1'b1), upper);
    microcode_known[HOLDING_WORD] = {upper, lower};
    microcode_known_valid[HOLDING_WORD] = 1'b1;
    if (upper != expected) begin
      holding_wrong++;
      fail({what, $sformatf(", then a byte 0 write of %02h left the upper half of word %0d at %08h", data[7:0],
                            HOLDING_WORD, upper),
            $sformatf(", expected %08h from the holding register's %08h", expected, holding_high)});
    end
  endtask

  // Outcome counts of one sweep
  int answered_okay = 0;
  int answered_error = 0;

  // Offer one access and move rst_n offset clk cycles from the edge that takes it
  task automatic access_against_reset(input int kind, input int offset, input bit release_edge);
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] expected_data;
    logic [31:0] read_data;
    logic [31:0] lower;
    logic [63:0] word_before;
    int index;
    int response;
    int expected_response;
    longint start_cycle;
    longint planned_cycle;
    longint taken_cycle;
    longint answer_cycle;
    longint expected_cycle;
    longint acknowledged;
    longint asserted_cycle;
    bit irq_raised;
    bit watching;
    string what;
    what = $sformatf("%s with rst_n %s %0d cycles from the edge that took it", access_name(kind),
                     release_edge ? "released" : "asserted", offset);
    index = TIMING_WORD + offset + 10;
    address = ADDR_AXI_STATUS;
    value = 32'h0;
    lower = 32'h0;
    expected_data = 32'h0;
    asserted_cycle = -1;

    // Put known values where the access lands
    case (kind)
      REGISTER_READ: begin
        address = ADDR_LOOP_END;
        expected_data = 32'($urandom_range(1023, 1));
        write_register(ADDR_LOOP_END, expected_data);
        if (release_edge) begin
          expected_data = 32'h0;
        end
      end
      REGISTER_WRITE: begin
        if (release_edge) begin
          address = ADDR_LOOP_START;
          value = 32'($urandom_range(1023, 1));
        end else begin
          address = ADDR_IRQ_ENABLE;
          value = STATUS_DRAW_DONE;
          draw_one_vertex();
        end
      end
      MICROCODE_READ: begin
        address = microcode_address(index, 1'b0);
        microcode_write(index, {$urandom, $urandom});
        expected_data = microcode_known[index][31:0];
      end
      MICROCODE_WRITE: begin
        address = microcode_address(index, 1'b1);
        microcode_write(index, {$urandom, $urandom});
        value = microcode_known[index][63:32] ^ ($urandom | 32'h8000_0000);
      end
      default: begin
      end
    endcase
    word_before = microcode_known[index];

    // Hold the core in reset before an access against the release
    if (release_edge) begin
      assert_core_timed(asserted_cycle);
      bus_idle(12);
    end else if (kind == MICROCODE_WRITE) begin
      lower = word_before[31:0] ^ 32'h5a5a_5a5a;
      write_expect(microcode_address(index, 1'b0), lower, 4'hf, OKAY, "microcode lower half before the core reset");
    end

    // Offer the access eight cycles after a bus edge, so that the slave takes it four cycles later
    bus_drive_point();
    start_cycle = bus_edge_cycle;
    planned_cycle = start_cycle + 12;
    irq_raised = 1'b0;
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge bus_clk);
        irq_raised |= irq;
      end
    join_none
    fork
      begin
        bus_idle(4);
        timed_access(kind == REGISTER_WRITE || kind == MICROCODE_WRITE, address, value, response, read_data, taken_cycle,
                     answer_cycle);
      end
      begin
        while (cycle < planned_cycle + offset) begin
          @(posedge clk);
        end
        #(period_ns * $urandom_range(95, 5) / 100.0);
        if (release_edge) begin
          rst_n = 1'b1;
          expect_reset_released(cycle);
        end else begin
          rst_n = 1'b0;
          asserted_cycle = cycle;
          expect_reset_asserted(cycle);
        end
      end
    join

    // Judge the response against the expected view of the reset
    if (taken_cycle != planned_cycle) begin
      fail($sformatf("%s: taken at cycle %0d, planned for %0d", what, taken_cycle, planned_cycle));
    end
    expect_answer(kind, taken_cycle, expected_response, expected_cycle, acknowledged);
    if (response != expected_response || answer_cycle != expected_cycle) begin
      fail($sformatf("%s: %s registered %0d cycles after the take, expected %s after %0d", what,
                     response_name(response), answer_cycle - taken_cycle, response_name(expected_response),
                     expected_cycle - taken_cycle));
    end
    if (response == OKAY) begin
      answered_okay++;
    end else begin
      answered_error++;
    end
    if (kind == STATUS_READ) begin
      expected_data = {31'd0, reset_seen_at(taken_cycle)};
    end
    if (response != OKAY) begin
      expected_data = 32'h0;
    end
    if ((kind == STATUS_READ || kind == REGISTER_READ || kind == MICROCODE_READ) && read_data != expected_data) begin
      fail($sformatf("%s: %s with data %08h, expected %08h", what, response_name(response), read_data, expected_data));
    end

    // Hold the reset, release it and check what the access left behind
    if (!release_edge) begin
      bus_idle(12);
      release_core_timed();
    end
    wait_core_out_of_reset();
    watching = 1'b0;
    case (kind)
      REGISTER_READ: begin
        read_expect(ADDR_LOOP_END, 32'h0, 32'hffff_ffff, OKAY, {what, ", LOOP_END afterwards"});
      end
      REGISTER_WRITE: begin
        if (release_edge) begin
          read_expect(ADDR_LOOP_START, response == OKAY ? value : 32'h0, 32'hffff_ffff, OKAY,
                      {what, ", LOOP_START afterwards"});
        end else begin
          // A write acknowledged on edge R is answered OKAY, but the reset clears IRQ_ENABLE on that same edge
          read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hffff_ffff, OKAY, {what, ", IRQ_ENABLE afterwards"});
          if (irq_raised != (response == OKAY && acknowledged != core_reset_edge)) begin
            fail($sformatf("%s: %s, but irq %s", what, response_name(response), irq_raised ? "rose" : "never rose"));
          end
        end
      end
      MICROCODE_READ: begin
        microcode_check(index, {what, ", the word afterwards"});
      end
      MICROCODE_WRITE: begin

        // The holding register has no reset value, so after a release only the upper half is known
        if (release_edge) begin
          read_expect(microcode_address(index, 1'b1), response == OKAY ? value : word_before[63:32], 32'hffff_ffff, OKAY,
                      {what, ", the upper half afterwards"});
          microcode_known_valid[index] = response != OKAY;
        end else begin
          if (response == OKAY) begin
            microcode_known[index] = {value, lower};
          end
          microcode_check(index, {what, ", the word afterwards"});
          holding_check(lower, response == OKAY ? value : word_before[63:32],
                        $sformatf("%s: %s with edge R at hand-over + %0d", what, response_name(response),
                                  core_reset_edge - taken_cycle));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Assert rst_n at a random point of a cycle and note the cycle
  task automatic assert_core_timed(output longint asserted_cycle);
    @(posedge clk);
    #(period_ns * $urandom_range(95, 5) / 100.0);
    rst_n = 1'b0;
    asserted_cycle = cycle;
    expect_reset_asserted(cycle);
  endtask

  // Release rst_n at a random point of a cycle and note the cycle
  task automatic release_core_timed;
    @(posedge clk);
    #(period_ns * $urandom_range(95, 5) / 100.0);
    rst_n = 1'b1;
    expect_reset_released(cycle);
  endtask

  // Every access kind against the assertion and the release of rst_n, on both phases of axi_clk_en
  task automatic reset_against_accesses;
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      answered_okay = 0;
      answered_error = 0;
      holding_wrong = 0;
      for (int offset = -6; offset <= 7; offset++) begin
        access_against_reset(kind, offset, 1'b0);
      end
      progress($sformatf("%s against the assertion: %0d OKAY, %0d SLVERR%s", access_name(kind), answered_okay,
                         answered_error,
                         kind == MICROCODE_WRITE ? $sformatf(", %0d holding register wrong", holding_wrong) : ""));
    end
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      answered_okay = 0;
      answered_error = 0;
      for (int offset = -10; offset <= 0; offset++) begin
        access_against_reset(kind, offset, 1'b1);
      end
      progress($sformatf("%s against the release: %0d OKAY, %0d SLVERR", access_name(kind), answered_okay,
                         answered_error));
    end
  endtask

  // Short rst_n pulses against one write
  localparam int PULSE_WORD = TIMING_WORD + 18;
  localparam int PULSE_WIDTH_LIMIT = 3;
  localparam int PULSE_OFFSET_LIMIT = 14;

  // Outcome counts of the pulse sweep
  int pulse_okay = 0;
  int pulse_error = 0;
  int pulse_inconsistent = 0;
  int pulse_off_model = 0;
  int lead_one_hits = 0;
  int lead_two_hits = 0;

  function automatic string pulse_write_name(input int kind);
    return kind == REGISTER_WRITE ? "IRQ_ENABLE write" : "upper-half microcode write";
  endfunction

  function automatic string offer_phase_name(input bit late);
    return late ? "one cycle after a bus edge" : "just after a bus edge";
  endfunction

  // Offer a write one clk cycle after a bus edge when late is set, and pulse rst_n low for width cycles from offset cycles on
  // The lead is the number of clk edges from the hand-over to edge R.
  task automatic pulse_against_write(input int kind, input bit late, input int width, input int offset,
                                     output longint lead);
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] lower;
    logic [31:0] read_data;
    logic [31:0] irq_enable;
    logic [63:0] word_before;
    logic [63:0] word_after;
    int response;
    int expected_response;
    int fraction;
    longint offered_cycle;
    longint planned_cycle;
    longint taken_cycle;
    longint answer_cycle;
    longint expected_cycle;
    longint acknowledged;
    longint asserted_cycle;
    longint released_cycle;
    bit irq_raised;
    bit watching;
    bit consistent;
    string what;
    string found;
    what = $sformatf("%s offered %s, rst_n low for %0d cycles from %0d cycles after the offer", pulse_write_name(kind),
                     offer_phase_name(late), width, offset);

    // Put a known value where the write lands
    if (kind == REGISTER_WRITE) begin
      address = ADDR_IRQ_ENABLE;
      value = STATUS_DRAW_DONE;
      write_register(ADDR_IRQ_ENABLE, 32'h0);
      draw_one_vertex();
      word_before = '0;
      lower = '0;
    end else begin
      address = microcode_address(PULSE_WORD, 1'b1);
      microcode_write(PULSE_WORD, {$urandom, $urandom});
      word_before = microcode_known[PULSE_WORD];
      value = word_before[63:32] ^ ($urandom | 32'h8000_0001);
      lower = word_before[31:0] ^ 32'h5a5a_5a5a;
      write_expect(microcode_address(PULSE_WORD, 1'b0), lower, 4'hf, OKAY, "microcode lower half before a reset pulse");
    end

    // Offer the write on both channels, so that the slave takes it on the second bus edge after the offer
    bus_drive_point();
    planned_cycle = bus_edge_cycle + 4;
    if (late) begin
      drive_point();
    end
    offered_cycle = cycle;
    irq_raised = 1'b0;
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge bus_clk);
        irq_raised |= irq;
      end
    join_none
    fork
      timed_access(1'b1, address, value, response, read_data, taken_cycle, answer_cycle);
      begin
        fraction = offset == 0 ? $urandom_range(95, 30) : $urandom_range(95, 5);
        while (cycle < offered_cycle + offset) begin
          @(posedge clk);
        end
        #(period_ns * fraction / 100.0 - (offset == 0 ? skew_ns : 0.0));
        rst_n = 1'b0;
        asserted_cycle = cycle;
        expect_reset_asserted(cycle);
        #(period_ns * width);
        rst_n = 1'b1;
        released_cycle = cycle;
        expect_reset_released(cycle);
      end
    join
    wait_core_out_of_reset();
    watching = 1'b0;
    if (taken_cycle != planned_cycle || released_cycle != asserted_cycle + width) begin
      fail($sformatf("%s: taken at cycle %0d, planned for %0d, rst_n low in cycles %0d to %0d", what, taken_cycle,
                     planned_cycle, asserted_cycle, released_cycle));
    end

    // Judge the response by the state that the write left
    if (kind == REGISTER_WRITE) begin
      read_register(ADDR_IRQ_ENABLE, irq_enable);
      found = $sformatf("IRQ_ENABLE %08h, irq %s", irq_enable, irq_raised ? "rose" : "stayed low");
    end else begin
      read_register(microcode_address(PULSE_WORD, 1'b0), word_after[31:0]);
      read_register(microcode_address(PULSE_WORD, 1'b1), word_after[63:32]);
      found = $sformatf("word %0d %016h (before %016h)", PULSE_WORD, word_after, word_before);
    end
    expect_answer(kind, taken_cycle, expected_response, expected_cycle, acknowledged);
    lead = core_reset_edge - taken_cycle;

    // A write acknowledged on edge R is answered OKAY, but the reset clears IRQ_ENABLE on that same edge
    if (kind == REGISTER_WRITE) begin
      if (response == OKAY) begin
        consistent = irq_enable == value || irq_raised || acknowledged == core_reset_edge;
      end else begin
        consistent = response == SLVERR && irq_enable == 32'h0 && !irq_raised;
      end
    end else begin
      if (response == OKAY) begin
        consistent = word_after == {value, lower};
      end else begin
        consistent = response == SLVERR && word_after == word_before;
      end
    end
    microcode_known[PULSE_WORD] = word_after;
    if (response == OKAY) begin
      pulse_okay++;
    end else begin
      pulse_error++;
    end
    if (!consistent) begin
      pulse_inconsistent++;
      fail($sformatf("%s: taken at cycle %0d, rst_n fell in cycle %0d, %s registered %0d cycles after the take, but %s",
                     what, taken_cycle, asserted_cycle, response_name(response), answer_cycle - taken_cycle, found));
    end

    // Compare with the cycle model
    if (response != expected_response || answer_cycle != expected_cycle) begin
      pulse_off_model++;
      fail($sformatf("%s: %s registered %0d cycles after the take, the model expects %s after %0d", what,
                     response_name(response), answer_cycle - taken_cycle, response_name(expected_response),
                     expected_cycle - taken_cycle));
    end
    if (kind == REGISTER_WRITE) begin
      if (irq_enable != (response == OKAY && taken_cycle >= core_copy_rises ? value : 32'h0)) begin
        pulse_off_model++;
        fail($sformatf("%s: %s, then %s, the model expects IRQ_ENABLE %08h", what, response_name(response), found,
                       response == OKAY && taken_cycle >= core_copy_rises ? value : 32'h0));
      end
      if (irq_raised != (response == OKAY && acknowledged < core_reset_edge)) begin
        pulse_off_model++;
        fail($sformatf("%s: %s, then %s, the model expects irq %s", what, response_name(response), found,
                       response == OKAY && acknowledged < core_reset_edge ? "to rise" : "to stay low"));
      end
    end

    // Check the holding register that the write left
    if (kind == MICROCODE_WRITE) begin
      lead_one_hits += lead == 1;
      lead_two_hits += lead == 2;
      holding_check(lower, response == OKAY ? value : word_before[63:32],
                    $sformatf("%s: %s with edge R at hand-over + %0d", what, response_name(response), lead));
    end
  endtask

  // Both writes against pulses of 1 to 3 cycles, falling 0 to 14 cycles after the offer, on both phases of axi_clk_en
  task automatic pulses_against_writes;
    int kinds[2];
    longint lead;
    string holding;
    kinds = '{MICROCODE_WRITE, REGISTER_WRITE};
    foreach (kinds[k]) begin
      for (int late = 0; late < 2; late++) begin
        pulse_okay = 0;
        pulse_error = 0;
        pulse_inconsistent = 0;
        pulse_off_model = 0;
        holding_wrong = 0;
        lead_one_hits = 0;
        lead_two_hits = 0;
        for (int width = 1; width <= PULSE_WIDTH_LIMIT; width++) begin
          for (int offset = 0; offset <= PULSE_OFFSET_LIMIT; offset++) begin
            pulse_against_write(kinds[k], late[0], width, offset, lead);
          end
        end
        holding = "";
        if (kinds[k] == MICROCODE_WRITE) begin
          holding = $sformatf(", %0d holding register wrong, edge R at hand-over + 1 in %0d and + 2 in %0d", holding_wrong,
                              lead_one_hits, lead_two_hits);
        end
        progress($sformatf("%s offered %s, against rst_n pulses: %0d OKAY, %0d SLVERR, %0d inconsistent, %0d off the model%s",
                           {pulse_write_name(kinds[k]), "s"}, offer_phase_name(late[0]), pulse_okay, pulse_error,
                           pulse_inconsistent, pulse_off_model, holding));
      end
    end
  endtask

  // Pulse widths against which edge R is placed one and two edges after the hand-over
  localparam int HOLDING_PULSE_WIDTHS = 6;
  localparam int HOLDING_PULSE_WIDTH [HOLDING_PULSE_WIDTHS] = '{1, 2, 3, 6, 12, 20};

  // Upper-half microcode writes with edge R one and two edges after the hand-over, on both phases of axi_clk_en
  // The slave hands a write over 4 cycles after an offer just after a bus edge, and 3 after a late one.
  task automatic holding_against_pulses;
    int offset;
    int placed;
    int off_edge;
    longint lead;
    for (int late = 0; late < 2; late++) begin
      pulse_okay = 0;
      pulse_error = 0;
      pulse_inconsistent = 0;
      pulse_off_model = 0;
      holding_wrong = 0;
      placed = 0;
      off_edge = 0;
      for (int w = 0; w < HOLDING_PULSE_WIDTHS; w++) begin
        for (int planned_lead = 1; planned_lead <= 2; planned_lead++) begin
          offset = planned_lead - 1 + (late ? 3 : 4);
          pulse_against_write(MICROCODE_WRITE, late[0], HOLDING_PULSE_WIDTH[w], offset, lead);
          if (lead == planned_lead) begin
            placed++;
          end else begin
            off_edge++;
            fail({$sformatf("%s offered %s, rst_n low for %0d cycles from %0d cycles after the offer",
                            pulse_write_name(MICROCODE_WRITE), offer_phase_name(late[0]), HOLDING_PULSE_WIDTH[w], offset),
                  $sformatf(": edge R at hand-over + %0d, planned for + %0d", lead, planned_lead)});
          end
        end
      end
      progress({$sformatf("%s offered %s, edge R at hand-over + 1 and + 2, rst_n low for %0d to %0d cycles: ",
                          {pulse_write_name(MICROCODE_WRITE), "s"}, offer_phase_name(late[0]), HOLDING_PULSE_WIDTH[0],
                          HOLDING_PULSE_WIDTH[HOLDING_PULSE_WIDTHS - 1]),
                $sformatf("%0d placed, %0d off their edge, %0d OKAY, %0d SLVERR, %0d inconsistent, %0d off the model, ",
                          placed, off_edge, pulse_okay, pulse_error, pulse_inconsistent, pulse_off_model),
                $sformatf("%0d holding register wrong", holding_wrong)});
    end
  endtask
