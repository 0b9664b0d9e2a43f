// Transmit lane words and scramblers (T2)

module lphy_tx_scramble
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [RDI_BITS-1:0] beat,

  // Word selects and advance enables
  input  logic beat_fresh,
  input  logic word_wide,
  input  logic word_first,
  input  logic word_second,
  input  logic advance_low,
  input  logic advance_high,
  input  logic reseed_lanes,

  output logic [LOGICAL_LANES*LANE_BITS-1:0] lane_words
);

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic advance;
    logic word_clk;
    logic lfsr_clk;

    assign advance = (group < 4) ? advance_low : advance_high;

    lphy_clock_gate u_word_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(advance),
      .test_en(scan_en),
      .gclk(word_clk)
    );

    lphy_clock_gate u_lfsr_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(advance | reseed_lanes),
      .test_en(scan_en),
      .gclk(lfsr_clk)
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_lane
      localparam int LANE = 4 * group + slot;
      localparam logic [22:0] SEED = lane_seed(LANE);

      logic [7:0] low_byte;
      logic [7:0] high_byte;
      logic [22:0] state;
      logic [15:0] word;

      // Interleave the beat bytes for x32 or x16
      if (LANE < 16) begin : g_narrow
        assign low_byte = ({8{beat_fresh}} & beat[8*LANE +: 8]) | ({8{word_second}} & beat[8*(LANE+32) +: 8]);
        assign high_byte = ({8{word_wide}} & beat[8*(LANE+32) +: 8]) | ({8{word_first}} & beat[8*(LANE+16) +: 8]) | ({8{word_second}} & beat[8*(LANE+48) +: 8]);
      end else begin : g_wide
        assign low_byte = {8{word_wide}} & beat[8*LANE +: 8];
        assign high_byte = {8{word_wide}} & beat[8*(LANE+32) +: 8];
      end

      // Scramble the word, which is the plain key in pattern mode
      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word <= 16'h0000;
        end else begin
          word <= {high_byte, low_byte} ^ lfsr_word(state);
        end
      end

      // Step the LFSR by one word
      always_ff @(posedge lfsr_clk) begin
        if (!rst_n) begin
          state <= SEED;
        end else if (reseed_lanes) begin
          state <= SEED;
        end else begin
          state <= lfsr_next(state);
        end
      end

      assign lane_words[LANE_BITS*LANE +: LANE_BITS] = word;
    end
  end

endmodule
