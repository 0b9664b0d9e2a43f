// Pattern compare and error counters

module lphy_rx_compare
  import lphy_pkg::*;
#(
  parameter int COMPARE_LANES = 34
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic start_phase,
  input  logic [9:0] beats,
  input  logic [7:0] error_limit,
  input  logic [5:0] fail_a,
  input  logic fail_a_vld,
  input  logic [5:0] fail_b,
  input  logic fail_b_vld,
  input  logic word_valid,
  input  logic [543:0] physical,
  output logic busy,
  output logic done,
  output logic [33:0] fail,
  output logic [34*8-1:0] error_counts
);

  localparam int UNIT_GROUPS = (COMPARE_LANES + 3) / 4;
  localparam int LANE_GROUPS = (PHYSICAL_LANES + 3) / 4;
  localparam int CENTRE = 16;
  localparam logic [33:0] FIRST_PHASE_LANES = {34{1'b1}} >> (PHYSICAL_LANES - COMPARE_LANES);

  logic phase;
  logic [9:0] remaining;
  logic compare;
  logic counting;
  logic finish;
  logic settle;
  logic [33:0] compared;
  logic [COMPARE_LANES-1:0] unit_error;
  logic [7:0] count [34];
  logic [2:0] shift [34];
  logic lower_a;
  logic lower_b;

  // Find the position that each physical lane carries in the receive map, as
  // p-2, p-1 or p, because the partner sends its pattern through the repair.
  // The map changes only between checks, so the result is registered.
  assign lower_a = fail_a_vld && (fail_a <= 6'(CENTRE));
  assign lower_b = fail_b_vld && (fail_b <= 6'(CENTRE));

  for (genvar lane = 0; lane < PHYSICAL_LANES; lane++) begin : g_position
    logic failed;
    logic [1:0] lower_count;
    logic [1:0] upper_count;
    logic lower_fit;
    logic upper_fit;
    logic [2:0] shift_next;

    assign failed = (fail_a_vld && (fail_a == 6'(lane))) || (fail_b_vld && (fail_b == 6'(lane)));
    assign lower_count = 2'(lower_a && (fail_a < 6'(lane))) + 2'(lower_b && (fail_b < 6'(lane)));
    assign upper_count = 2'(fail_a_vld && !lower_a && (fail_a > 6'(lane))) + 2'(fail_b_vld && !lower_b && (fail_b > 6'(lane)));
    assign lower_fit = 7'(lane) - 7'(lower_count) < 7'(CENTRE);
    assign upper_fit = 7'(lane) - 7'd2 + 7'(upper_count) >= 7'(CENTRE);

    for (genvar step = 0; step < 3; step++) begin : g_step
      assign shift_next[step] = !failed && ((lower_fit && (lower_count == 2'(2 - step))) || (!lower_fit && upper_fit && (upper_count == 2'(step))));
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        shift[lane] <= '0;
      end else begin
        shift[lane] <= shift_next;
      end
    end
  end

  // Compare the next words read after the start
  assign busy = remaining != '0;
  assign compare = word_valid && busy && !start;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 1'b0;
      remaining <= '0;
      counting <= 1'b0;
      finish <= 1'b0;
      settle <= 1'b0;
      done <= 1'b0;
      compared <= '0;
    end else begin
      counting <= compare;
      settle <= finish && !start;
      if (start) begin
        phase <= start_phase;
        remaining <= beats;
        finish <= (beats == '0);
        done <= 1'b0;
        if (start_phase) begin
          compared <= compared | ~FIRST_PHASE_LANES;
        end else begin
          compared <= FIRST_PHASE_LANES;
        end
      end else begin
        if (compare) begin
          remaining <= remaining - 10'd1;
        end
        finish <= compare && (remaining == 10'd1);
        if (settle) begin
          done <= 1'b1;
        end
      end
    end
  end

  // Compare units, gated by group of four
  for (genvar group = 0; group < UNIT_GROUPS; group++) begin : g_unit_group
    logic gclk;

    lphy_clock_gate u_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(start || compare),
      .test_en(scan_en),
      .gclk(gclk)
    );

    for (genvar index = 0; index < 4; index++) begin : g_unit
      localparam int UNIT = 4 * group + index;
      localparam int SECOND = UNIT + COMPARE_LANES;

      if (UNIT < COMPARE_LANES) begin : g_present
        lphy_rx_compare_unit #(
          .FIRST_LANE(UNIT),
          .SECOND_LANE(SECOND)
        ) u_unit (
          .clk(gclk),
          .rst_n(rst_n),
          .start(start),
          .start_phase(start_phase),
          .phase(phase),
          .first_shift(shift[UNIT]),
          .second_shift(shift[(SECOND < PHYSICAL_LANES) ? SECOND : UNIT]),
          .first_word(physical[16*UNIT +: 16]),
          .second_word(physical[16*((SECOND < PHYSICAL_LANES) ? SECOND : UNIT) +: 16]),
          .error(unit_error[UNIT])
        );
      end
    end
  end

  // Error counters, gated by group of four lanes
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_count_group
    logic gclk;

    lphy_clock_gate u_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(start || counting),
      .test_en(scan_en),
      .gclk(gclk)
    );

    for (genvar index = 0; index < 4; index++) begin : g_lane
      localparam int LANE = 4 * group + index;
      localparam int UNIT = (LANE < COMPARE_LANES) ? LANE : LANE - COMPARE_LANES;
      localparam bit LANE_PHASE = (LANE >= COMPARE_LANES);

      // Count only lanes that carry a position, so a lane without one never fails
      if (LANE < PHYSICAL_LANES) begin : g_present
        logic [7:0] errors;
        logic carried;

        assign carried = |shift[LANE];

        always_ff @(posedge gclk) begin
          if (!rst_n) begin
            errors <= '0;
          end else if (start) begin
            if (start_phase == LANE_PHASE) begin
              errors <= '0;
            end
          end else if (unit_error[UNIT] && carried && (phase == LANE_PHASE) && (errors != 8'hFF)) begin
            errors <= errors + 8'd1;
          end
        end

        assign count[LANE] = errors;
        assign error_counts[8*LANE +: 8] = errors;
      end
    end
  end

  // Fail lanes over the limit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      for (int lane = 0; lane < PHYSICAL_LANES; lane++) begin
        fail[lane] <= compared[lane] && (count[lane] > error_limit);
      end
    end
  end

endmodule
