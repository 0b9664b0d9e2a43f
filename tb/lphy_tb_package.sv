// Package model between the two dies

module lphy_tb_package (
  input  bit reversed,
  input  bit break_valid,
  input  logic [15:0] valid_fault,
  input  logic [15:0] valid_flip,
  input  logic [33:0] fail_outbound,
  input  logic [33:0] fail_inbound,
  input  logic [33:0] fail_stuck,
  input  logic [33:0] pattern_outbound,
  input  logic [33:0] pattern_inbound,

  // Near die, numbered by its own physical lanes
  input  logic [543:0] near_tx_data,
  input  logic [15:0] near_tx_valid,
  input  logic [15:0] near_tx_rvalid,
  input  logic [15:0] near_tx_track,
  input  logic near_tx_clk_en,
  input  logic [33:0] near_tx_lane_en,
  output logic [543:0] near_rx_data,
  output logic [15:0] near_rx_valid,
  output logic [15:0] near_rx_rvalid,

  // Far die
  input  logic [543:0] far_tx_data,
  input  logic [15:0] far_tx_valid,
  input  logic [15:0] far_tx_rvalid,
  output logic [543:0] far_rx_data,
  output logic [15:0] far_rx_valid,
  output logic [15:0] far_rx_rvalid,
  output logic [15:0] far_rx_track,
  output logic far_rx_clk_en,
  output logic [33:0] far_rx_lane_en
);

  timeunit 1ns;
  timeprecision 1ps;

  // Damage the word of a failed lane, and every word but a lane ID on a lane that fails only in patterns
  function automatic logic [15:0] damage(input logic [15:0] word, input bit failed, input bit stuck, input bit pattern_fail);
    if (pattern_fail && word[15:8] != 8'hA5) return word ^ 16'h0100;
    if (!failed) return word;
    if (stuck) return 16'h0000;
    return word ^ 16'h8421;
  endfunction

  // Route the lanes, mirrored when the module is reversed. Each direction has its own block, and a package
  // without faults passes the words straight, because the lane loop costs a third of the simulation time.
  bit straight;

  assign straight = !reversed && fail_outbound == '0 && fail_inbound == '0 && pattern_outbound == '0 && pattern_inbound == '0;

  always @* begin
    if (straight) begin
      far_rx_data = near_tx_data;
      far_rx_lane_en = near_tx_lane_en;
    end else begin
      for (int lane = 0; lane < 34; lane++) begin
        int far_lane;
        far_lane = reversed ? 33 - lane : lane;
        far_rx_data[16*far_lane +: 16] = damage(near_tx_data[16*lane +: 16], fail_outbound[lane], fail_stuck[lane], pattern_outbound[lane]);
        far_rx_lane_en[far_lane] = near_tx_lane_en[lane];
      end
    end
  end

  always @* begin
    if (straight) begin
      near_rx_data = far_tx_data;
    end else begin
      for (int lane = 0; lane < 34; lane++) begin
        near_rx_data[16*lane +: 16] = damage(far_tx_data[16*(reversed ? 33 - lane : lane) +: 16], fail_inbound[lane], fail_stuck[lane],
                                             pattern_inbound[lane]);
      end
    end
  end

  // Pass the centre group straight through
  assign far_rx_valid = near_tx_valid;
  assign far_rx_rvalid = near_tx_rvalid;
  assign far_rx_track = near_tx_track;
  assign far_rx_clk_en = near_tx_clk_en;
  assign near_rx_valid = ((break_valid ? 16'h0000 : far_tx_valid) | valid_fault) ^ valid_flip;
  assign near_rx_rvalid = (far_tx_rvalid | valid_fault) ^ valid_flip;

endmodule
