// Transmit beat register (T1)

module lphy_tx_beat
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic take,
  input  logic [RDI_BITS-1:0] lp_data,
  output logic [RDI_BITS-1:0] beat
);

  // Hold bytes l and l+32 of four lanes behind each gate
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_clk;
    logic [31:0] low_bytes;
    logic [31:0] high_bytes;

    lphy_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(take),
      .test_en(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        low_bytes <= '0;
        high_bytes <= '0;
      end else begin
        low_bytes <= lp_data[32*group +: 32];
        high_bytes <= lp_data[256 + 32*group +: 32];
      end
    end

    assign beat[32*group +: 32] = low_bytes;
    assign beat[256 + 32*group +: 32] = high_bytes;
  end

endmodule
