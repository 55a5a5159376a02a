// Clock gate model for simulation

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enabled;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
