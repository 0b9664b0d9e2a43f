// Transmit control

module lphy_tx_control
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RDI handshake
  input  logic lp_irdy,
  input  logic lp_valid,
  output logic pl_trdy,
  output logic take,

  // Training and register inputs
  input  logic [1:0] mode,
  input  logic accept,
  input  logic reseed,
  input  logic clk_run,
  input  logic [1:0] width,
  input  logic free_run,
  input  logic [7:0] clk_idle,

  // T2 load controls
  output logic beat_fresh,
  output logic word_wide,
  output logic word_first,
  output logic word_second,
  output logic advance_low,
  output logic advance_high,
  output logic reseed_lanes,

  // Word flags and staged modes
  output logic word_t2,
  output logic word_t3,
  output logic [1:0] place_mode,
  output logic [1:0] repair_mode,
  output logic empty,
  output logic map_hold,

  // Electrical PHY controls
  output logic [15:0] tx_valid,
  output logic [15:0] tx_rvalid,
  output logic [15:0] tx_track,
  output logic tx_clk_en
);

  logic narrow;
  logic ready;
  logic pattern_go;
  logic data_t2;
  logic data_t3;
  logic data_tail;
  logic [7:0] idle_count;
  logic idle_running;
  logic clock_hold;
  logic clock_next;
  logic [1:0] mode_now;
  logic [1:0] mode_last;
  logic [2:0] group_count;
  logic finishing;

  // Finish a group of eight pattern or lane ID words before leaving the mode,
  // because the receiver counts flits from the first word after its flush. Keep
  // data mode for the second word of an x16 beat, which an exit from ACTIVE
  // without a stall can meet between its two words.
  assign finishing = (((group_count != 3'd0) & ((mode_last == TXMODE_PATTERN) | (mode_last == TXMODE_LANEID)))
                      | (word_first & (mode_last == TXMODE_DATA))) & (mode != mode_last);
  assign mode_now = finishing ? mode_last : mode;

  assign narrow = width != WIDTH_X32;

  // Gate ready with the reset itself so that no beat is taken in the cycle reset asserts.
  // Gate it with accept too, so that it falls in the cycle after a stall is acknowledged.
  assign pl_trdy = ready & accept & rst_n;
  assign take = lp_irdy & lp_valid & pl_trdy;

  // Suppress the pattern word of a reseed cycle because it would use the old state
  assign pattern_go = (mode_now == TXMODE_PATTERN) & ~reseed;

  // Keep the lane map of the beats already taken while their T3 and T4 selects
  // are formed, so that an exit from ACTIVE without a stall, which returns the
  // map to x32, sends them with the map in force when they were taken
  assign map_hold = beat_fresh | word_second | data_t2;

  // Decide the forwarded clock. The cycle after each data word keeps it in
  // every mode, because the receiver writes a word at the clk_rx edge after
  // the one that samples it.
  assign idle_running = idle_count != 8'd0;
  assign clock_hold = (repair_mode == TXMODE_PATTERN) | (repair_mode == TXMODE_LANEID);
  assign clock_next = word_t3 | data_tail | clk_run | clock_hold | ((repair_mode == TXMODE_DATA) & (free_run | idle_running));

  // Sequence the beats and words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_fresh <= 1'b0;
      word_wide <= 1'b0;
      word_first <= 1'b0;
      word_second <= 1'b0;
      advance_low <= 1'b0;
      advance_high <= 1'b0;
      reseed_lanes <= 1'b0;
      word_t2 <= 1'b0;
      word_t3 <= 1'b0;
      data_t2 <= 1'b0;
      data_t3 <= 1'b0;
      data_tail <= 1'b0;
      place_mode <= TXMODE_IDLE;
      repair_mode <= TXMODE_IDLE;
      empty <= 1'b1;
    end else begin
      ready <= accept & ~(take & narrow);
      beat_fresh <= take;
      word_wide <= take & ~narrow;
      word_first <= take & narrow;
      word_second <= word_first;
      advance_low <= take | word_first | pattern_go;
      advance_high <= (take & ~narrow) | pattern_go;
      reseed_lanes <= reseed;
      word_t2 <= advance_low;
      word_t3 <= word_t2 | (repair_mode == TXMODE_LANEID);
      data_t2 <= beat_fresh | word_second;
      data_t3 <= data_t2;
      data_tail <= data_t3;
      place_mode <= mode_now;
      repair_mode <= place_mode;
      empty <= ~(take | beat_fresh | word_second | data_t2 | data_t3);
    end
  end

  // Count words in groups of eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_last <= TXMODE_IDLE;
      group_count <= 3'd0;
    end else begin
      mode_last <= mode_now;
      if (pattern_go || mode_now == TXMODE_LANEID) begin
        group_count <= group_count + 3'd1;
      end
    end
  end

  // Count idle cycles after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 8'd0;
    end else if (word_t3) begin
      idle_count <= clk_idle;
    end else if (idle_running) begin
      idle_count <= idle_count - 8'd1;
    end
  end

  // Drive framing and clock outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_rvalid <= '0;
      tx_track <= '0;
      tx_clk_en <= 1'b0;
    end else begin
      tx_valid <= word_t3 ? VALID_WORD : 16'h0000;
      tx_rvalid <= word_t3 ? VALID_WORD : 16'h0000;
      tx_track <= clock_next ? TRACK_WORD : 16'h0000;
      tx_clk_en <= clock_next;
    end
  end

endmodule
