// Transmit physical lanes (T4)

module lphy_tx_repair
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LOGICAL_LANES*LANE_BITS-1:0] position_words,
  input  logic [4*PHYSICAL_LANES-1:0] repair_select,
  input  logic [8:0] group_used,
  input  logic word_t3,
  output logic [PHYSICAL_LANES*LANE_BITS-1:0] tx_data,
  output logic [PHYSICAL_LANES-1:0] tx_lane_en
);

  logic [8:0] group_load;
  logic [8:0] group_busy;
  logic [8:0] group_clk;
  logic [PHYSICAL_LANES-1:0] lane_mapped;

  // Load a group with a word, or clear it once after its last word
  assign group_load = {9{word_t3}} & group_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_busy <= 9'h000;
    end else begin
      group_busy <= group_load;
    end
  end

  for (genvar group = 0; group < 9; group++) begin : g_group
    lphy_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(group_load[group] | group_busy[group]),
      .test_en(scan_en),
      .gclk(group_clk[group])
    );
  end

  for (genvar lane = 0; lane < PHYSICAL_LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < 16) ? lane / 4 : (lane < 18) ? 4 : (lane + 2) / 4;
    localparam logic [15:0] LANE_ID = {LANE_ID_MARK, 8'(lane)};

    logic [3:0] select;
    logic [15:0] shifted;
    logic [15:0] word;

    assign select = repair_select[4*lane +: 4];

    // Take position lane-2, lane-1 or lane
    for (genvar step = 0; step < 3; step++) begin : g_step
      localparam int POSITION = lane - 2 + step;
      logic [15:0] term;

      if (POSITION >= 0 && POSITION < LOGICAL_LANES) begin : g_reach
        assign term = {16{select[step] & word_t3}} & position_words[16*POSITION +: 16];
      end else begin : g_none
        assign term = 16'h0000;
      end
    end

    assign shifted = g_step[0].term | g_step[1].term | g_step[2].term;

    always_ff @(posedge group_clk[GROUP]) begin
      if (!rst_n) begin
        word <= 16'h0000;
      end else begin
        word <= shifted | ({16{select[3]}} & LANE_ID);
      end
    end

    assign tx_data[16*lane +: 16] = word;
    assign lane_mapped[lane] = |select;
  end

  // Enable the drivers of lanes in the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_lane_en <= '0;
    end else begin
      tx_lane_en <= lane_mapped;
    end
  end

endmodule
