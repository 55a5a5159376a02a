// Reset synchronizer

module ge_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Give the tester direct control of the reset in scan mode
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
