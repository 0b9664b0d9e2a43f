// Clock gate

module lphy_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // Hold the gate open in reset so that the synchronous reset reaches the flops
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
