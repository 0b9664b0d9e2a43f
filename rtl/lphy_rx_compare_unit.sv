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
  input  logic [2:0] first_shift,
  input  logic [2:0] second_shift,
  input  logic [15:0] first_word,
  input  logic [15:0] second_word,
  output logic error
);

  localparam bit TWO_LANES = (SECOND_LANE < PHYSICAL_LANES);

  // Seeds of positions p-2, p-1 and p. Adding 6 and 7 gives the same seed as
  // subtracting 2 and 1 and keeps the argument positive.
  localparam logic [22:0] FIRST_SEED_0 = lane_seed(FIRST_LANE + 6);
  localparam logic [22:0] FIRST_SEED_1 = lane_seed(FIRST_LANE + 7);
  localparam logic [22:0] FIRST_SEED_2 = lane_seed(FIRST_LANE);
  localparam logic [22:0] SECOND_SEED_0 = lane_seed(SECOND_LANE + 6);
  localparam logic [22:0] SECOND_SEED_1 = lane_seed(SECOND_LANE + 7);
  localparam logic [22:0] SECOND_SEED_2 = lane_seed(SECOND_LANE);

  logic [15:0] word;
  logic [22:0] first_seed;
  logic [22:0] second_seed;
  logic [22:0] reference;

  if (TWO_LANES) begin : g_two_lanes
    assign word = phase ? second_word : first_word;
  end else begin : g_one_lane
    assign word = first_word;
  end

  // Pick the seed of the position that the lane carries
  assign first_seed = ({23{first_shift[0]}} & FIRST_SEED_0) | ({23{first_shift[1]}} & FIRST_SEED_1) | ({23{first_shift[2]}} & FIRST_SEED_2);
  assign second_seed = ({23{second_shift[0]}} & SECOND_SEED_0) | ({23{second_shift[1]}} & SECOND_SEED_1) | ({23{second_shift[2]}} & SECOND_SEED_2);

  // Reseed at the start of a phase, else compare and advance. The clock is
  // gated, so it runs only in those cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= FIRST_SEED_2;
      error <= 1'b0;
    end else if (start) begin
      reference <= (TWO_LANES && start_phase) ? second_seed : first_seed;
      error <= 1'b0;
    end else begin
      reference <= lfsr_next(reference);
      error <= (word != lfsr_word(reference));
    end
  end

endmodule
