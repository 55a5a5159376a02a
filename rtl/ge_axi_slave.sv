// AXI4-Lite register slave

module ge_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic [1:0]  response,

  input  logic        irq_level,
  output logic        irq
);

  localparam logic [31:0] IDENTIFIER  = 32'h4d47_4501;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  logic        accept_write;
  logic        accept_read;
  logic        write_valid;
  logic        read_valid;
  logic        accepted;
  logic        idle;
  logic        start_write;
  logic        start_read;
  logic [13:2] address;
  logic        local_register;
  logic        to_core;
  logic        send_request;
  logic        core_answer;
  logic        respond;
  logic        respond_write;
  logic [1:0]  next_response;
  logic [31:0] local_data;
  logic [31:0] next_data;
  logic [1:0]  response_code;
  logic [13:2] held_address;
  logic [1:0]  core_reset_sync;
  logic        core_reset_seen;

  // Take the core reset through two stages on axi_clk
  // The core reset asserts asynchronously, so every flip-flop below must see one sampled copy of
  // it. The stages have no reset, since axi_clk keeps running while axi_rst_n is held.
  always_ff @(posedge axi_clk) begin
    core_reset_sync <= {core_reset_sync[0], core_in_reset};
  end

  assign core_reset_seen = core_reset_sync[1];

  // Ready and valid outputs close while the domain is in reset
  assign s_axi_awready = accept_write & axi_rst_n;
  assign s_axi_wready  = accept_write & axi_rst_n;
  assign s_axi_arready = accept_read & axi_rst_n;
  assign s_axi_bvalid  = write_valid & axi_rst_n;
  assign s_axi_rvalid  = read_valid & axi_rst_n;

  // Take one transfer at a time, a write ahead of a read
  assign idle        = ~accept_write & ~accept_read & ~request & ~write_valid & ~read_valid;
  assign start_write = idle & ~acknowledge & s_axi_awvalid & s_axi_wvalid;
  assign start_read  = idle & ~acknowledge & ~s_axi_awvalid & ~s_axi_wvalid & s_axi_arvalid;
  assign accepted    = accept_write | accept_read;

  // Decode the accepted address
  assign address        = accept_write ? s_axi_awaddr[13:2] : s_axi_araddr[13:2];
  assign local_register = address[13:3] == 11'd0;
  assign to_core        = address[13] | ((address[12:6] == 7'd0) & (address[5] ^ address[4]));
  assign local_data     = (address[2] == 1'b0) ? IDENTIFIER : {31'd0, core_reset_seen};

  // Hand core accesses over, or answer at once. Once handed over, an access is answered by the core
  // domain alone, which refuses it itself while in reset.
  assign send_request  = accepted & to_core & ~core_reset_seen;
  assign core_answer   = request & acknowledge;
  assign respond       = (accepted & ~send_request) | core_answer;
  assign respond_write = accepted ? accept_write : request_write;

  // Pick the response
  always_comb begin
    if (core_answer) begin
      next_response = response;
      next_data     = response_data;
    end else if (to_core) begin
      next_response = RESP_SLVERR;
      next_data     = 32'd0;
    end else if (local_register) begin
      next_response = RESP_OKAY;
      next_data     = local_data;
    end else begin
      next_response = RESP_DECERR;
      next_data     = 32'd0;
    end
  end

  // Control state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      accept_write  <= 1'b0;
      accept_read   <= 1'b0;
      request       <= 1'b0;
      write_valid   <= 1'b0;
      read_valid    <= 1'b0;
      response_code <= RESP_OKAY;
      irq           <= 1'b0;
    end else begin
      accept_write <= start_write;
      accept_read  <= start_read;
      request      <= send_request | (request & ~core_answer);
      write_valid  <= (respond & respond_write) | (write_valid & ~s_axi_bready);
      read_valid   <= (respond & ~respond_write) | (read_valid & ~s_axi_rready);
      if (respond) begin
        response_code <= next_response;
      end
      irq <= irq_level;
    end
  end

  // Transfer contents
  always_ff @(posedge axi_clk) begin
    if (accepted) begin
      request_write  <= accept_write;
      held_address   <= address;
      request_data   <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end
    if (respond) begin
      s_axi_rdata <= next_data;
    end
  end

  assign request_address = {held_address, 2'b00};
  assign s_axi_bresp     = response_code;
  assign s_axi_rresp     = response_code;

endmodule
