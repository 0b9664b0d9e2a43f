// Transmit lane positions (T3)

module lphy_tx_place
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LOGICAL_LANES*LANE_BITS-1:0] lane_words,
  input  logic [2:0] place_low,
  input  logic [2:0] place_high,
  input  logic word_t2,
  output logic [LOGICAL_LANES*LANE_BITS-1:0] position_words
);

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [2:0] select;
    logic group_clk;

    assign select = (group < 4) ? place_low : place_high;

    lphy_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(word_t2 & (|select)),
      .test_en(scan_en),
      .gclk(group_clk)
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_position
      localparam int POSITION = 4 * group + slot;
      localparam int MIRROR = 31 - POSITION;
      localparam int CROSS = (POSITION < 16) ? 15 - POSITION : POSITION - 16;

      logic [15:0] word;

      // Take lane q, 31-q or the cross-half lane
      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          word <= 16'h0000;
        end else begin
          word <= ({16{select[0]}} & lane_words[16*POSITION +: 16]) | ({16{select[1]}} & lane_words[16*MIRROR +: 16]) | ({16{select[2]}} & lane_words[16*CROSS +: 16]);
        end
      end

      assign position_words[16*POSITION +: 16] = word;
    end
  end

endmodule
