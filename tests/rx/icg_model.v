// Behavioural model of ICGx1_ASAP7_75t_L

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  // Latch the enable while the clock is low. An unknown enable keeps the gate
  // closed, so that a four-state run shows flops that the reset cannot reach.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open <= ((ENA | SE) === 1'b1);
    end
  end

  assign GCLK = CLK & open;

endmodule
