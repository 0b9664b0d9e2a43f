// Receive descrambling and beat merge

module lphy_rx_merge
  import lphy_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic x16,
  input  logic ready,
  input  logic deliver,
  input  logic reseed,
  input  logic word_valid,
  input  logic second,
  input  logic [511:0] logical,
  output logic pl_valid,
  output logic [511:0] pl_data
);

  logic word_deliver;
  logic beat_valid;
  logic load_first;
  logic load_second;
  logic [15:0] plain [32];
  logic [7:0] beat_byte [64];

  // Deliver a word only in Active and while the buffer is up
  assign word_deliver = word_valid && deliver && ready;
  assign load_first = word_deliver && (!x16 || !second);
  assign load_second = word_deliver && (!x16 || second);

  // Descrambler LFSRs, gated by group of four lanes
  for (genvar group = 0; group < 8; group++) begin : g_lfsr_group
    logic gclk;
    logic enable;

    if (group < 4) begin : g_low
      assign enable = reseed || word_deliver;
    end else begin : g_high
      assign enable = reseed || (word_deliver && !x16);
    end

    lphy_clock_gate u_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(enable),
      .test_en(scan_en),
      .gclk(gclk)
    );

    // Advance in every cycle that the gate lets through
    for (genvar index = 0; index < 4; index++) begin : g_lane
      localparam int LANE = 4 * group + index;
      logic [22:0] state;

      always_ff @(posedge gclk) begin
        if (!rst_n || reseed) begin
          state <= lane_seed(LANE);
        end else begin
          state <= lfsr_next(state);
        end
      end

      assign plain[LANE] = logical[16*LANE +: 16] ^ lfsr_word(state);
    end
  end

  // Place lane bytes in the beat, x16 words in the low or high 32 bytes
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      beat_byte[b] = plain[b][7:0];
      beat_byte[b + 16] = x16 ? plain[b][15:8] : plain[b + 16][7:0];
      beat_byte[b + 32] = x16 ? plain[b][7:0] : plain[b][15:8];
      beat_byte[b + 48] = x16 ? plain[b][15:8] : plain[b + 16][15:8];
    end
  end

  // RDI data (R3), gated by group of four bytes
  for (genvar group = 0; group < 16; group++) begin : g_byte_group
    localparam int FIRST = 4 * group;
    logic gclk;
    logic [31:0] bytes;

    lphy_clock_gate u_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable((group < 8) ? load_first : load_second),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        bytes <= '0;
      end else begin
        bytes <= {beat_byte[FIRST + 3], beat_byte[FIRST + 2], beat_byte[FIRST + 1], beat_byte[FIRST]};
      end
    end

    assign pl_data[8*FIRST +: 32] = bytes;
  end

  // Mark the beat once its last word is in
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_second;
    end
  end

  // Gate with deliver so that pl_valid falls in the cycle the state leaves Active
  assign pl_valid = beat_valid & deliver;

endmodule
