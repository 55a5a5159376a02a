// AXI4-Lite master and register helpers

  bit axi_locked = 1'b0;
  int axi_response_delay_limit = 0;
  int axi_latency = 0;

  // Wait for the next bus edge, plus the input skew
  task automatic bus_drive_point;
    @(posedge bus_clk);
    #(skew_ns);
  endtask

  // Wait some bus cycles
  task automatic bus_idle(input int cycles);
    repeat (cycles) bus_drive_point();
  endtask

  // Take the master for one transfer
  task automatic axi_acquire;
    while (axi_locked) begin
      @(posedge bus_clk);
    end
    axi_locked = 1'b1;
  endtask

  // Drop every master output and free the master
  task automatic axi_release;
    #(skew_ns);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_locked = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      ABANDONED: return "no response (reset)";
      NO_RESPONSE: return "no response (time-out)";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  // Write one word, offering the data data_delay bus cycles after the address, or the address later when negative
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_delay, output int response);
    int waited;
    int address_wait;
    int data_wait;
    int ready_wait;
    int taken_at;
    bit address_taken;
    bit data_taken;
    axi_acquire();
    bus_drive_point();
    waited = 0;
    taken_at = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    address_wait = data_delay < 0 ? -data_delay : 0;
    data_wait = data_delay > 0 ? data_delay : 0;
    ready_wait = axi_response_delay_limit > 0 ? $urandom_range(axi_response_delay_limit, 0) : 0;
    response = NO_RESPONSE;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = address_wait == 0;
    s_axi_wvalid = data_wait == 0;
    s_axi_bready = 1'b0;
    forever begin
      @(posedge bus_clk);
      if (!axi_rst_n) begin
        response = ABANDONED;
        break;
      end
      if (s_axi_bvalid && !(address_taken && data_taken)) begin
        fail($sformatf("write 0x%04h: s_axi_bvalid rose before the address and data were taken", address));
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        axi_latency = waited - taken_at;
        break;
      end
      if (s_axi_awready != s_axi_wready) begin
        fail($sformatf("write 0x%04h: s_axi_awready and s_axi_wready differ", address));
      end
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
        fail($sformatf("write 0x%04h: the write was taken before both address and data were offered", address));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1'b1;
        taken_at = waited;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1'b1;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write 0x%04h: no response within %0d bus cycles", address, AXI_WAIT_LIMIT));
        break;
      end
      #(skew_ns);
      if (address_wait > 0) begin
        address_wait--;
      end
      if (data_wait > 0) begin
        data_wait--;
      end
      if (address_taken && data_taken && ready_wait > 0) begin
        ready_wait--;
      end
      s_axi_awvalid = !address_taken && address_wait == 0;
      s_axi_wvalid = !data_taken && data_wait == 0;
      s_axi_bready = address_taken && data_taken && ready_wait == 0;
    end
    axi_release();
  endtask

  // Read one word
  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output int response);
    int waited;
    int ready_wait;
    int taken_at;
    bit address_taken;
    axi_acquire();
    bus_drive_point();
    waited = 0;
    taken_at = 0;
    address_taken = 1'b0;
    ready_wait = axi_response_delay_limit > 0 ? $urandom_range(axi_response_delay_limit, 0) : 0;
    response = NO_RESPONSE;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    forever begin
      @(posedge bus_clk);
      if (!axi_rst_n) begin
        response = ABANDONED;
        break;
      end
      if (s_axi_rvalid && !address_taken) begin
        fail($sformatf("read 0x%04h: s_axi_rvalid rose before the address was taken", address));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        axi_latency = waited - taken_at;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_taken = 1'b1;
        taken_at = waited;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read 0x%04h: no response within %0d bus cycles", address, AXI_WAIT_LIMIT));
        break;
      end
      #(skew_ns);
      if (address_taken && ready_wait > 0) begin
        ready_wait--;
      end
      s_axi_arvalid = !address_taken;
      s_axi_rready = address_taken && ready_wait == 0;
    end
    axi_release();
  endtask

  // Offer a write and a read in the same cycle
  task automatic axi_write_and_read(input logic [13:0] address, input logic [31:0] write_data,
                                    output int write_response, output int read_response, output logic [31:0] read_data);
    int waited;
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    axi_acquire();
    bus_drive_point();
    waited = 0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = NO_RESPONSE;
    read_response = NO_RESPONSE;
    read_data = '0;
    s_axi_awaddr = address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write_done && read_done)) begin
      @(posedge bus_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = s_axi_bresp;
        write_done = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        read_done = 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_taken = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_taken = 1'b1;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("0x%04h: no answer to a write and a read offered together", address));
        break;
      end
      #(skew_ns);
      s_axi_awvalid = !write_taken;
      s_axi_wvalid = !write_taken;
      s_axi_arvalid = !read_taken;
      s_axi_bready = !write_done;
      s_axi_rready = !read_done;
    end
    axi_release();
  endtask

  // Write and check the response
  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int expected, input string what);
    int response;
    axi_write(address, data, strobe, 0, response);
    if (response != expected) begin
      fail($sformatf("%s: write 0x%04h <- %08h (strobe %b) got %s, expected %s", what, address, data, strobe,
                     response_name(response), response_name(expected)));
    end
  endtask

  // Read and check the response and the bits under mask, and 0 from a refused read
  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected_data, input logic [31:0] mask,
                             input int expected, input string what);
    int response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != expected) begin
      fail($sformatf("%s: read 0x%04h got %s, expected %s", what, address, response_name(response), response_name(expected)));
    end else if (expected != OKAY && data != 0) begin
      fail($sformatf("%s: read 0x%04h answered %s with data %08h, expected 0", what, address, response_name(response), data));
    end else if (expected == OKAY && (data & mask) != (expected_data & mask)) begin
      fail($sformatf("%s: read 0x%04h gave %08h, expected %08h under mask %08h", what, address, data, expected_data, mask));
    end
  endtask

  // Write a register that must accept it
  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hf, OKAY, "register write");
  endtask

  // Read a register that must answer
  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read 0x%04h got %s, expected OKAY", address, response_name(response)));
    end
  endtask

  // Poll STATUS until the bits under mask read value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS reads %08h, waited for %08h under mask %08h", what, status, value, mask));
        break;
      end
      idle(8);
    end
  endtask

  // Poll AXI_STATUS until the core domain has left its reset
  task automatic wait_core_out_of_reset;
    logic [31:0] axi_status;
    int polls;
    polls = 0;
    forever begin
      read_register(ADDR_AXI_STATUS, axi_status);
      if (!axi_status[0]) begin
        break;
      end
      polls++;
      if (polls > 50) begin
        fail("AXI_STATUS.CORE_RESET stays 1 after rst_n has risen");
        break;
      end
    end
  endtask

  // Microcode as the bench last wrote it
  logic [63:0] microcode_known[MICROCODE_WORDS];
  bit microcode_known_valid[MICROCODE_WORDS];

  function automatic logic [13:0] microcode_address(input int index, input bit upper);
    return ADDR_MICROCODE + 14'(index * 8) + (upper ? 14'd4 : 14'd0);
  endfunction

  // Write one microword as its two halves
  task automatic microcode_write(input int index, input logic [63:0] value);
    write_expect(microcode_address(index, 1'b0), value[31:0], 4'hf, OKAY, $sformatf("microcode word %0d", index));
    write_expect(microcode_address(index, 1'b1), value[63:32], 4'hf, OKAY, $sformatf("microcode word %0d", index));
    microcode_known[index] = value;
    microcode_known_valid[index] = 1'b1;
  endtask

  // Write one microword unless it is known to hold value already
  task automatic microcode_ensure(input int index, input logic [63:0] value);
    if (!microcode_known_valid[index] || microcode_known[index] != value) begin
      microcode_write(index, value);
    end
  endtask

  // Read back one microword and compare it with what was written
  task automatic microcode_check(input int index, input string what);
    logic [31:0] lower;
    logic [31:0] upper;
    read_register(microcode_address(index, 1'b0), lower);
    read_register(microcode_address(index, 1'b1), upper);
    if (microcode_known_valid[index] && {upper, lower} != microcode_known[index]) begin
      fail($sformatf("%s: microcode word %0d reads %016h, expected %016h", what, index, {upper, lower}, microcode_known[index]));
    end
  endtask

  // Offer a write and a read of one address, each channel from its own bus cycle, with bready from response_delay on
  task automatic axi_write_with_read(input logic [13:0] address, input logic [31:0] write_data, input int address_delay,
                                     input int data_delay, input int read_delay, input int response_delay,
                                     output int write_response, output int read_response, output logic [31:0] read_data);
    int waited;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    axi_acquire();
    bus_drive_point();
    waited = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = NO_RESPONSE;
    read_response = NO_RESPONSE;
    read_data = '0;
    s_axi_awaddr = address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = address;
    while (!(write_done && read_done)) begin
      s_axi_awvalid = !address_taken && waited >= address_delay;
      s_axi_wvalid = !data_taken && waited >= data_delay;
      s_axi_arvalid = !read_taken && waited >= read_delay;
      s_axi_bready = !write_done && waited >= response_delay;
      s_axi_rready = !read_done;
      @(posedge bus_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = s_axi_bresp;
        write_done = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        read_done = 1'b1;
      end
      if (s_axi_awready != s_axi_wready) begin
        fail($sformatf("write 0x%04h: s_axi_awready and s_axi_wready differ", address));
      end
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
        fail($sformatf("write 0x%04h: the write was taken before both address and data were offered", address));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_taken = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_taken = 1'b1;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("0x%04h: no answer to a write and a read offered at bus cycles %0d, %0d and %0d", address,
                       address_delay, data_delay, read_delay));
        break;
      end
      #(skew_ns);
    end
    axi_release();
  endtask
