// Transmit data path

module lphy_tx
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // RDI transmit
  input  logic lp_irdy,
  input  logic lp_valid,
  input  logic [RDI_BITS-1:0] lp_data,
  output logic pl_trdy,

  // Training controls
  input  logic [1:0] mode,
  input  logic accept,
  input  logic reseed,
  input  logic clk_run,

  // Trained link configuration
  input  logic [1:0] width,
  input  logic reversed,
  input  logic [5:0] fail_a,
  input  logic fail_a_vld,
  input  logic [5:0] fail_b,
  input  logic fail_b_vld,

  // Register settings
  input  logic free_run,
  input  logic [7:0] clk_idle,

  output logic empty,

  // Electrical PHY
  output logic [PHYSICAL_LANES*LANE_BITS-1:0] tx_data,
  output logic [15:0] tx_valid,
  output logic [15:0] tx_rvalid,
  output logic [15:0] tx_track,
  output logic tx_clk_en,
  output logic [PHYSICAL_LANES-1:0] tx_lane_en
);

  logic take;
  logic beat_fresh;
  logic word_wide;
  logic word_first;
  logic word_second;
  logic advance_low;
  logic advance_high;
  logic reseed_lanes;
  logic word_t2;
  logic word_t3;
  logic [1:0] place_mode;
  logic [1:0] repair_mode;
  logic [2:0] place_low;
  logic [2:0] place_high;
  logic [4*PHYSICAL_LANES-1:0] repair_select;
  logic [8:0] group_used;
  logic map_hold;
  logic [1:0] map_width;
  logic map_reversed;
  logic [5:0] map_fail_a;
  logic map_fail_a_vld;
  logic [5:0] map_fail_b;
  logic map_fail_b_vld;
  logic [1:0] held_width;
  logic held_reversed;
  logic [5:0] held_fail_a;
  logic held_fail_a_vld;
  logic [5:0] held_fail_b;
  logic held_fail_b_vld;
  logic [RDI_BITS-1:0] beat;
  logic [LOGICAL_LANES*LANE_BITS-1:0] lane_words;
  logic [LOGICAL_LANES*LANE_BITS-1:0] position_words;

  lphy_tx_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .lp_irdy(lp_irdy),
    .lp_valid(lp_valid),
    .pl_trdy(pl_trdy),
    .take(take),
    .mode(mode),
    .accept(accept),
    .reseed(reseed),
    .clk_run(clk_run),
    .width(width),
    .free_run(free_run),
    .clk_idle(clk_idle),
    .beat_fresh(beat_fresh),
    .word_wide(word_wide),
    .word_first(word_first),
    .word_second(word_second),
    .advance_low(advance_low),
    .advance_high(advance_high),
    .reseed_lanes(reseed_lanes),
    .word_t2(word_t2),
    .word_t3(word_t3),
    .place_mode(place_mode),
    .repair_mode(repair_mode),
    .empty(empty),
    .map_hold(map_hold),
    .tx_valid(tx_valid),
    .tx_rvalid(tx_rvalid),
    .tx_track(tx_track),
    .tx_clk_en(tx_clk_en)
  );

  // Lane map of the beats in flight: the trained map, or the one held while
  // taken beats are still being placed
  assign {map_width, map_reversed, map_fail_a, map_fail_a_vld, map_fail_b, map_fail_b_vld} = map_hold
      ? {held_width, held_reversed, held_fail_a, held_fail_a_vld, held_fail_b, held_fail_b_vld}
      : {width, reversed, fail_a, fail_a_vld, fail_b, fail_b_vld};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_width <= WIDTH_X32;
      held_reversed <= 1'b0;
      held_fail_a <= '0;
      held_fail_a_vld <= 1'b0;
      held_fail_b <= '0;
      held_fail_b_vld <= 1'b0;
    end else begin
      held_width <= map_width;
      held_reversed <= map_reversed;
      held_fail_a <= map_fail_a;
      held_fail_a_vld <= map_fail_a_vld;
      held_fail_b <= map_fail_b;
      held_fail_b_vld <= map_fail_b_vld;
    end
  end

  lphy_tx_map u_map (
    .clk(clk),
    .rst_n(rst_n),
    .place_mode(place_mode),
    .repair_mode(repair_mode),
    .width(map_width),
    .reversed(map_reversed),
    .fail_a(map_fail_a),
    .fail_a_vld(map_fail_a_vld),
    .fail_b(map_fail_b),
    .fail_b_vld(map_fail_b_vld),
    .place_low(place_low),
    .place_high(place_high),
    .repair_select(repair_select),
    .group_used(group_used)
  );

  // T1
  lphy_tx_beat u_beat (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(take),
    .lp_data(lp_data),
    .beat(beat)
  );

  // T2
  lphy_tx_scramble u_scramble (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat(beat),
    .beat_fresh(beat_fresh),
    .word_wide(word_wide),
    .word_first(word_first),
    .word_second(word_second),
    .advance_low(advance_low),
    .advance_high(advance_high),
    .reseed_lanes(reseed_lanes),
    .lane_words(lane_words)
  );

  // T3
  lphy_tx_place u_place (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_words(lane_words),
    .place_low(place_low),
    .place_high(place_high),
    .word_t2(word_t2),
    .position_words(position_words)
  );

  // T4
  lphy_tx_repair u_repair (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .position_words(position_words),
    .repair_select(repair_select),
    .group_used(group_used),
    .word_t3(word_t3),
    .tx_data(tx_data),
    .tx_lane_en(tx_lane_en)
  );

endmodule
