// Transmit lane map

module lphy_tx_map
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Staged modes
  input  logic [1:0] place_mode,
  input  logic [1:0] repair_mode,

  // Trained link configuration
  input  logic [1:0] width,
  input  logic reversed,
  input  logic [5:0] fail_a,
  input  logic fail_a_vld,
  input  logic [5:0] fail_b,
  input  logic fail_b_vld,

  // T3 selects (straight, reversed, cross-half) by half
  output logic [2:0] place_low,
  output logic [2:0] place_high,

  // T4 selects by physical lane (positions p-2, p-1, p, lane ID)
  output logic [4*PHYSICAL_LANES-1:0] repair_select,
  output logic [8:0] group_used
);

  localparam int CENTRE = 16;

  logic x32;
  logic x16_low;
  logic x16_high;
  logic full_place;
  logic data_place;
  logic [2:0] place_low_next;
  logic [2:0] place_high_next;
  logic data_repair;
  logic pattern_repair;
  logic laneid_repair;
  logic low_used;
  logic high_used;
  logic a_lower;
  logic a_upper;
  logic b_lower;
  logic b_upper;
  logic [4*PHYSICAL_LANES-1:0] repair_next;
  logic [8:0] group_next;

  assign x32 = width == WIDTH_X32;
  assign x16_low = width == WIDTH_X16_LOW;
  assign x16_high = width == WIDTH_X16_HIGH;

  // Choose the T3 source of each half
  assign full_place = (place_mode == TXMODE_PATTERN) | ((place_mode == TXMODE_DATA) & x32);
  assign data_place = place_mode == TXMODE_DATA;
  assign place_low_next[0] = (full_place & ~reversed) | (data_place & x16_low & ~reversed);
  assign place_low_next[1] = full_place & reversed;
  assign place_low_next[2] = data_place & x16_high & reversed;
  assign place_high_next[0] = full_place & ~reversed;
  assign place_high_next[1] = (full_place & reversed) | (data_place & x16_low & reversed);
  assign place_high_next[2] = data_place & x16_high & ~reversed;

  // Find the position halves in use
  assign data_repair = repair_mode == TXMODE_DATA;
  assign pattern_repair = repair_mode == TXMODE_PATTERN;
  assign laneid_repair = repair_mode == TXMODE_LANEID;
  assign low_used = x32 | (x16_low & ~reversed) | (x16_high & reversed);
  assign high_used = x32 | (x16_low & reversed) | (x16_high & ~reversed);

  // Classify the failures
  assign a_lower = fail_a_vld & (fail_a <= 6'(CENTRE));
  assign a_upper = fail_a_vld & (fail_a > 6'(CENTRE));
  assign b_lower = fail_b_vld & (fail_b <= 6'(CENTRE));
  assign b_upper = fail_b_vld & (fail_b > 6'(CENTRE));

  // Shift each physical lane around the failures. A pattern takes the shift on
  // all 32 positions, because the partner compares every lane that carries one.
  for (genvar lane = 0; lane < PHYSICAL_LANES; lane++) begin : g_lane
    logic failed;
    logic [1:0] lower_count;
    logic [1:0] upper_count;
    logic [6:0] lower_position;
    logic [6:0] upper_position;
    logic lower_fit;
    logic upper_fit;
    logic [2:0] shift;

    assign failed = (fail_a_vld & (fail_a == 6'(lane))) | (fail_b_vld & (fail_b == 6'(lane)));
    assign lower_count = 2'(a_lower & (fail_a < 6'(lane))) + 2'(b_lower & (fail_b < 6'(lane)));
    assign upper_count = 2'(a_upper & (fail_a > 6'(lane))) + 2'(b_upper & (fail_b > 6'(lane)));
    assign lower_position = 7'(lane) - 7'(lower_count);
    assign upper_position = 7'(lane) - 7'd2 + 7'(upper_count);
    assign lower_fit = lower_position < 7'(CENTRE);
    assign upper_fit = upper_position >= 7'(CENTRE);

    // Mark position lane-2+shift, for every shift that lands on a position
    for (genvar step = 0; step < 3; step++) begin : g_step
      localparam int POSITION = lane - 2 + step;
      if (POSITION >= 0 && POSITION < LOGICAL_LANES) begin : g_reach
        logic half_used;
        assign half_used = (POSITION < CENTRE) ? low_used : high_used;
        assign shift[step] = ~failed & (pattern_repair | (data_repair & half_used)) & ((lower_fit & (lower_count == 2'(2 - step))) | (~lower_fit & upper_fit & (upper_count == 2'(step))));
      end else begin : g_none
        assign shift[step] = 1'b0;
      end
    end

    assign repair_next[4*lane +: 3] = shift;
    assign repair_next[4*lane + 3] = laneid_repair;
  end

  // Group the T4 lanes by clock gate
  for (genvar group = 0; group < 9; group++) begin : g_group
    localparam int FIRST = (group < 4) ? 4 * group : (group == 4) ? 16 : 4 * group - 2;
    localparam int COUNT = (group == 4) ? 2 : 4;

    assign group_next[group] = |repair_next[4*FIRST +: 4*COUNT];
  end

  // Register the selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_low <= 3'b000;
      place_high <= 3'b000;
      repair_select <= '0;
      group_used <= 9'h000;
    end else begin
      place_low <= place_low_next;
      place_high <= place_high_next;
      repair_select <= repair_next;
      group_used <= group_next;
    end
  end

endmodule
