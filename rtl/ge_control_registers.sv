// Core-domain control and status registers

module ge_control_registers #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic [1:0]  response,

  output logic        run,
  output logic [2:0]  stride,
  output logic [9:0]  loop_start,
  output logic [9:0]  loop_end,

  output logic        microcode_request,
  output logic        microcode_write,
  output logic [9:0]  microcode_address,
  output logic [63:0] microcode_data,
  input  logic        microcode_done,
  input  logic [63:0] microcode_read_data,

  input  logic        running,
  input  logic        input_empty,
  input  logic        output_empty,
  input  logic        write_conflict,
  input  logic        sfu_overlap,
  input  logic        draw_done,
  input  logic        record_accepted,
  output logic        irq_level
);

  logic        microcode_window;
  logic        select_config;
  logic        select_control;
  logic        select_status;
  logic        select_irq_enable;
  logic        select_stride;
  logic        select_loop_start;
  logic        select_loop_end;
  logic        select_vertex_count;
  logic        active;
  logic        start;
  logic        write_access;
  logic        microcode_allowed;
  logic        microcode_start;
  logic        holding_low_write;
  logic        holding_high_write;
  logic        holding_high_commit;
  logic        immediate_answer;
  logic        microcode_answer;
  logic        reset_answer;
  logic        abandoned;
  logic        refused;
  logic        stride_refused;
  logic        loop_refused;
  logic [31:0] byte_mask;
  logic [31:0] merged_low;
  logic [31:0] merged_high;
  logic [2:0]  stride_value;
  logic [9:0]  loop_previous;
  logic [9:0]  loop_value;
  logic [2:0]  irq_enable;
  logic [2:0]  sticky;
  logic [2:0]  sticky_clear;
  logic [2:0]  sticky_set;
  logic [31:0] vertex_count;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [63:0] holding;
  logic [31:0] written_high;
  logic        error;

  // Decode the register word; the slave passes listed addresses only
  assign microcode_window    = request_address[13];
  assign select_config       = ~microcode_window & (request_address[5:2] == 4'd4);
  assign select_control      = ~microcode_window & (request_address[5:2] == 4'd5);
  assign select_status       = ~microcode_window & (request_address[5:2] == 4'd6);
  assign select_irq_enable   = ~microcode_window & (request_address[5:2] == 4'd7);
  assign select_stride       = ~microcode_window & (request_address[5:2] == 4'd8);
  assign select_loop_start   = ~microcode_window & (request_address[5:2] == 4'd9);
  assign select_loop_end     = ~microcode_window & (request_address[5:2] == 4'd10);
  assign select_vertex_count = ~microcode_window & (request_address[5:2] == 4'd11);

  // Start a request once the previous one is finished on both sides. The core reset asserts
  // asynchronously, so every access decision below uses its registered copy (active) and never the
  // reset itself, which would reach flip-flops without reset and the microcode write enable.
  assign start        = active & request & ~acknowledge & ~microcode_request;
  assign write_access = start & request_write;

  // Microcode window, open only while the sequencer is stopped
  assign microcode_allowed  = microcode_window & ~running;
  assign holding_low_write  = write_access & microcode_allowed & ~request_address[2];
  assign holding_high_write = write_access & microcode_allowed & request_address[2];
  assign microcode_start    = start & microcode_allowed & (~request_write | request_address[2]);

  // Keep an upper-half write's value in written_high until the memory write, which is also the edge
  // that registers its OKAY. A write that a core reset refuses then leaves the holding register as it was.
  assign holding_high_commit = microcode_done & microcode_write;

  // Merge strobed bytes
  assign byte_mask   = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign merged_low  = (holding[31:0] & ~byte_mask) | (request_data & byte_mask);
  assign merged_high = (holding[63:32] & ~byte_mask) | (request_data & byte_mask);

  // Merge strobed bytes into the loop bound being written
  assign loop_previous = select_loop_start ? loop_start : loop_end;
  assign loop_value    = (loop_previous & ~byte_mask[9:0]) | (request_data[9:0] & byte_mask[9:0]);

  // Check writes that can be refused
  assign stride_value   = request_strobe[0] ? request_data[2:0] : stride;
  assign stride_refused = select_stride & (running | ~input_empty | (stride_value == 3'd0) | (stride_value > 3'd4));
  assign loop_refused   = (select_loop_start | select_loop_end) & running;
  assign refused        = (microcode_window & running) | (request_write & (stride_refused | loop_refused));

  // Answer at once, when the sequencer is done, or with SLVERR while in reset
  assign immediate_answer = start & ~microcode_start;
  assign microcode_answer = microcode_done & ~abandoned;
  assign reset_answer     = request & ~active & ~acknowledge;

  // Sticky status bits, where a set wins over a clear
  assign sticky_set   = {draw_done, sfu_overlap, write_conflict};
  assign sticky_clear = {3{write_access & select_status}} & {request_strobe[2] & request_data[16], request_strobe[1] & request_data[9], request_strobe[1] & request_data[8]};

  assign status_value = {15'd0, sticky[2], 6'd0, sticky[1:0], 5'd0, output_empty, input_empty, running};

  // Read multiplexer
  assign read_value = ({32{select_config}} & 32'(LANES))
                    | ({32{select_control}} & {31'd0, run})
                    | ({32{select_status}} & status_value)
                    | ({32{select_irq_enable}} & {15'd0, irq_enable[2], 6'd0, irq_enable[1:0], 8'd0})
                    | ({32{select_stride}} & {29'd0, stride})
                    | ({32{select_loop_start}} & {22'd0, loop_start})
                    | ({32{select_loop_end}} & {22'd0, loop_end})
                    | ({32{select_vertex_count}} & vertex_count);

  // Handshake and registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active            <= 1'b0;
      microcode_request <= 1'b0;
      abandoned         <= 1'b0;
      run               <= 1'b0;
      irq_enable        <= 3'd0;
      sticky            <= 3'd0;
      stride            <= 3'd1;
      loop_start        <= 10'd0;
      loop_end          <= 10'd0;
      vertex_count      <= 32'd0;
    end else begin
      active            <= 1'b1;
      microcode_request <= microcode_start | (microcode_request & ~microcode_done);
      abandoned         <= microcode_request & ~microcode_done & (abandoned | ~request);
      sticky            <= (sticky & ~sticky_clear) | sticky_set;
      if (write_access & select_control & request_strobe[0]) begin
        run <= request_data[0];
      end
      if (write_access & select_irq_enable & request_strobe[1]) begin
        irq_enable[1:0] <= request_data[9:8];
      end
      if (write_access & select_irq_enable & request_strobe[2]) begin
        irq_enable[2] <= request_data[16];
      end
      if (write_access & ~refused & select_stride) begin
        stride <= stride_value;
      end
      if (write_access & ~refused & select_loop_start) begin
        loop_start <= loop_value;
      end
      if (write_access & ~refused & select_loop_end) begin
        loop_end <= loop_value;
      end
      if (record_accepted) begin
        vertex_count <= vertex_count + 32'd1;
      end
    end
  end

  // Keep acknowledge through a core reset for as long as the slave holds the request, so that an
  // access performed before the reset still returns its own response
  always_ff @(posedge clk) begin
    acknowledge <= request & (immediate_answer | microcode_answer | reset_answer | acknowledge);
  end

  // Microcode holding register and request contents
  always_ff @(posedge clk) begin
    if (holding_low_write) begin
      holding[31:0] <= merged_low;
    end
    if (holding_high_write) begin
      written_high <= merged_high;
    end
    if (holding_high_commit) begin
      holding[63:32] <= written_high;
    end
    if (microcode_start) begin
      microcode_write   <= request_write;
      microcode_address <= request_address[12:3];
    end
  end

  // Response contents
  always_ff @(posedge clk) begin
    if (immediate_answer) begin
      response_data <= read_value;
      error         <= refused;
    end else if (microcode_answer) begin
      response_data <= request_address[2] ? microcode_read_data[63:32] : microcode_read_data[31:0];
      error         <= 1'b0;
    end else if (reset_answer) begin
      response_data <= 32'd0;
      error         <= 1'b1;
    end
  end

  assign response       = {error, 1'b0};
  assign microcode_data = {written_high, holding[31:0]};
  assign irq_level      = |(sticky & irq_enable);

endmodule
