// Lane ID check

module lphy_rx_laneid
  import lphy_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic start,
  input  logic word_valid,
  input  logic [543:0] physical,
  output logic busy,
  output logic done,
  output logic [33:0] match,
  output logic [33:0] swap
);

  logic [4:0] remaining;
  logic check;

  // Check the next 16 words read after the start
  assign busy = remaining != '0;
  assign check = word_valid && busy && !start;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      remaining <= '0;
      done <= 1'b0;
      match <= '0;
      swap <= '0;
    end else if (start) begin
      remaining <= 5'd16;
      done <= 1'b0;
      match <= '1;
      swap <= '1;
    end else if (check) begin
      remaining <= remaining - 5'd1;
      if (remaining == 5'd1) begin
        done <= 1'b1;
      end
      for (int lane = 0; lane < PHYSICAL_LANES; lane++) begin
        match[lane] <= match[lane] && (physical[16*lane +: 16] == {LANE_ID_MARK, 8'(lane)});
        swap[lane] <= swap[lane] && (physical[16*lane +: 16] == {LANE_ID_MARK, 8'(33 - lane)});
      end
    end
  end

endmodule
