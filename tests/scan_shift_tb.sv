// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter real PERIOD_NS = 10.0
);

  // CHAINS, FLOPS, LONGEST, chain_length and check_flops come from the chain file
  `include "scan_chains.svh"

  localparam int POSITION_BITS = $clog2(LONGEST + 1);
  localparam int CODE_BITS = $clog2(CHAINS) + POSITION_BITS;
  localparam int BLOCKS = 2 + CODE_BITS;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic irq;
  logic vtx_ready;
  logic st_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_last;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  int port_errors = 0;
  int flop_errors = 0;
  int flops_checked = 0;
  int port_checks [CHAINS];

  // Shift mode: both test inputs high, resets held inactive, functional inputs quiet
  medellin_ge dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .axi_clk_en    (1'b0),
    .vtx_valid     (1'b0),
    .vtx_ready     (vtx_ready),
    .vtx_data      (256'b0),
    .vtx_last      (1'b0),
    .st_valid      (1'b0),
    .st_ready      (st_ready),
    .st_addr       (8'b0),
    .st_data       (128'b0),
    .st_last       (1'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (14'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (14'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_enable   (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bit that chain `chain` takes at shift edge `edge_index`. Block 0 holds a single one, block 1 and the
  // flush after the last block repeat 0011, and block 2 + c holds bit c of a code made of the chain
  // number and the position that the bit reaches at the end of the block.
  function automatic logic pattern(input int chain, input int edge_index);
    int block;
    int offset;
    int code;
    block = edge_index / LONGEST;
    offset = edge_index % LONGEST;
    code = (chain << POSITION_BITS) | (LONGEST - offset);
    if (block == 0) begin
      return offset == 0;
    end
    if (block >= 2 && block < BLOCKS) begin
      return code[block - 2];
    end
    return edge_index[1];
  endfunction

  // Check the output of the flop at `position` (1 next to scan_in) after shift edge `edge_index`
  task automatic check_flop(input int chain, input int position, input logic value, input int edge_index);
    logic expected;
    expected = pattern(chain, edge_index - position + 1) ^ (position % 2 == 1);
    flops_checked++;
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= REPORT_LIMIT) begin
        $display("scan: chain %0d position %0d holds %b after edge %0d, expected %b",
                 chain, position, value, edge_index, expected);
      end
    end
  endtask

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    int edge_count;
    int edge_index;
    logic expected;
    edge_count = (BLOCKS + 1) * LONGEST;
    $display("scan: %0d chains, longest %0d flops, %0d blocks of %0d edges, period %.1f ns",
             CHAINS, LONGEST, BLOCKS, LONGEST, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      port_checks[chain] = 0;
      $display("scan: chain %0d, %0d flops, scan_out %s", chain, chain_length(chain),
               chain_length(chain) % 2 ? "inverted" : "not inverted");
    end

    // Drive the first bit ahead of the first edge
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    for (edge_index = 0; edge_index < edge_count; edge_index++) begin
      @(negedge clk);

      // Compare each scan output with the bit shifted in its chain's length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= chain_length(chain) - 1) begin
          expected = pattern(chain, edge_index - chain_length(chain) + 1) ^ (chain_length(chain) % 2 == 1);
          port_checks[chain]++;
          if (scan_out[chain] !== expected) begin
            port_errors++;
            if (port_errors <= REPORT_LIMIT) begin
              $display("scan: scan_out[%0d] is %b after edge %0d, expected %b", chain, scan_out[chain],
                       edge_index, expected);
            end
          end
        end
      end

      // Compare every flop with its place in the chain file at the end of each block
      if ((edge_index + 1) % LONGEST == 0 && edge_index < BLOCKS * LONGEST) begin
        check_flops(edge_index);
        $display("scan: block %0d of %0d shifted, %0d flop mismatches, %0d scan_out mismatches so far",
                 edge_index / LONGEST + 1, BLOCKS, flop_errors, port_errors);
        $fflush();
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_index + 1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d scan_out bits compared", chain, port_checks[chain]);
    end
    $display("scan: %0d flop states compared, %0d mismatches; %0d scan_out mismatches", flops_checked,
             flop_errors, port_errors);
    if (flop_errors == 0 && port_errors == 0 && flops_checked == BLOCKS * FLOPS) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
