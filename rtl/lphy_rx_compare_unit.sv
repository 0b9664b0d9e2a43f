// Pattern compare unit

module lphy_rx_compare_unit
  import lphy_pkg::*;
#(
  parameter int FIRST_LANE = 0,
  parameter int SECOND_LANE = 34
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic start_phase,
  input  logic phase,
  input  logic [15:0] first_word,
  input  logic [15:0] second_word,
  output logic error
);

  // Pattern position of a physical lane
  function automatic int pattern_position(input int lane);
    if (lane < 16) begin
      pattern_position = lane;
    end else if (lane < 18) begin
      pattern_position = lane - 1;
    end else begin
      pattern_position = lane - 2;
    end
  endfunction

  localparam bit TWO_LANES = (SECOND_LANE < PHYSICAL_LANES);
  localparam logic [22:0] FIRST_SEED = lane_seed(pattern_position(FIRST_LANE));
  localparam logic [22:0] SECOND_SEED = lane_seed(pattern_position(SECOND_LANE));

  logic [15:0] word;
  logic [22:0] reference;

  if (TWO_LANES) begin : g_two_lanes
    assign word = phase ? second_word : first_word;
  end else begin : g_one_lane
    assign word = first_word;
  end

  // Reseed at the start of a phase, else compare and advance. The clock is
  // gated, so it runs only in those cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= FIRST_SEED;
      error <= 1'b0;
    end else if (start) begin
      reference <= (TWO_LANES && start_phase) ? SECOND_SEED : FIRST_SEED;
      error <= 1'b0;
    end else begin
      reference <= lfsr_next(reference);
      error <= (word != lfsr_word(reference));
    end
  end

endmodule
