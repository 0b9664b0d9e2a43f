// Training lane map choice

module lphy_train_map
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic force_x16,
  input  logic [33:0] failed,
  output logic done,
  output logic ok,
  output logic [1:0] width,
  output logic [5:0] fail_a,
  output logic fail_a_vld,
  output logic [5:0] fail_b,
  output logic fail_b_vld
);

  logic busy;
  logic [1:0] region;
  logic [5:0] lane;
  logic [5:0] last;
  logic [1:0] count;
  logic lane_failed;
  logic [1:0] count_next;

  // Region bounds: whole module 0 to 33, low half 0 to 17, high half 16 to 33
  always_comb begin
    case (region)
      WIDTH_X16_LOW: last = 6'd17;
      default: last = 6'd33;
    endcase
  end

  assign lane_failed = failed[lane];
  assign count_next = (lane_failed && count != 2'd3) ? count + 2'd1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      region <= WIDTH_X32;
      lane <= '0;
      count <= '0;
      done <= 1'b0;
      ok <= 1'b0;
      width <= WIDTH_X32;
      fail_a <= '0;
      fail_a_vld <= 1'b0;
      fail_b <= '0;
      fail_b_vld <= 1'b0;
    end else begin
      done <= 1'b0;

      // Start with the whole module unless x16 is forced
      if (start) begin
        busy <= 1'b1;
        region <= force_x16 ? WIDTH_X16_LOW : WIDTH_X32;
        lane <= '0;
        count <= '0;
        ok <= 1'b0;
        fail_a_vld <= 1'b0;
        fail_b_vld <= 1'b0;
      end else if (busy) begin
        count <= count_next;
        lane <= lane + 6'd1;

        // Keep the first two failures of the region
        if (lane_failed && count == 2'd0) begin
          fail_a <= lane;
          fail_a_vld <= 1'b1;
        end
        if (lane_failed && count == 2'd1) begin
          fail_b <= lane;
          fail_b_vld <= 1'b1;
        end

        // Accept the region, try the next one, or give up
        if (lane == last) begin
          if (count_next != 2'd3) begin
            busy <= 1'b0;
            done <= 1'b1;
            ok <= 1'b1;
            width <= region;
          end else if (region == WIDTH_X16_HIGH) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            region <= region + 2'd1;
            lane <= (region == WIDTH_X32) ? 6'd0 : 6'd16;
            count <= '0;
            fail_a_vld <= 1'b0;
            fail_b_vld <= 1'b0;
          end
        end
      end
    end
  end

endmodule
