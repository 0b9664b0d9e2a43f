// Four-state reset check

`timescale 1ns / 1ps

`ifndef XPROP_TOP
`define XPROP_TOP lphy_top
`endif

module xprop_tb;

  reg clk_core = 0;
  reg clk_rx = 0;
  reg clk_sb = 0;
  reg rst_core_n = 0;
  reg rst_rx_n = 0;
  reg rst_sb_n = 0;

  wire pl_trdy;
  wire pl_valid;
  wire [511:0] pl_data;
  wire [3:0] pl_state_sts;
  wire pl_inband_pres;
  wire pl_error;
  wire pl_cerror;
  wire pl_nferror;
  wire pl_trainerror;
  wire pl_phyinrecenter;
  wire pl_stallreq;
  wire [2:0] pl_speedmode;
  wire [2:0] pl_lnk_cfg;
  wire pl_clk_req;
  wire pl_wake_ack;
  wire [31:0] pl_cfg;
  wire pl_cfg_vld;
  wire pl_cfg_crd;
  wire pl_cfg_rdy;
  wire [543:0] tx_data;
  wire [15:0] tx_valid;
  wire [15:0] tx_rvalid;
  wire [15:0] tx_track;
  wire tx_clk_en;
  wire [33:0] tx_lane_en;
  wire sb_tx_data;
  wire sb_tx_valid;
  wire [15:0] scan_out;

  integer unknown_count = 0;
  integer checks = 0;

  always #0.5 clk_core = !clk_core;
  always #5.0 clk_sb = !clk_sb;

  // Start the receive clock a quarter period late
  initial begin
    #0.25;
    forever #0.5 clk_rx = !clk_rx;
  end

  `XPROP_TOP dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .clk_sb(clk_sb),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .rst_sb_n(rst_sb_n),
    .lp_irdy(1'b0),
    .lp_valid(1'b0),
    .lp_data(512'b0),
    .pl_trdy(pl_trdy),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .lp_state_req(4'b0),
    .pl_state_sts(pl_state_sts),
    .lp_linkerror(1'b0),
    .pl_inband_pres(pl_inband_pres),
    .pl_error(pl_error),
    .pl_cerror(pl_cerror),
    .pl_nferror(pl_nferror),
    .pl_trainerror(pl_trainerror),
    .pl_phyinrecenter(pl_phyinrecenter),
    .pl_stallreq(pl_stallreq),
    .lp_stallack(1'b0),
    .pl_speedmode(pl_speedmode),
    .pl_lnk_cfg(pl_lnk_cfg),
    .pl_clk_req(pl_clk_req),
    .lp_clk_ack(1'b0),
    .lp_wake_req(1'b0),
    .pl_wake_ack(pl_wake_ack),
    .lp_cfg(32'b0),
    .lp_cfg_vld(1'b0),
    .lp_cfg_crd(1'b0),
    .pl_cfg(pl_cfg),
    .pl_cfg_vld(pl_cfg_vld),
    .pl_cfg_crd(pl_cfg_crd),
    .pl_cfg_rdy(pl_cfg_rdy),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_rvalid(tx_rvalid),
    .tx_track(tx_track),
    .tx_clk_en(tx_clk_en),
    .tx_lane_en(tx_lane_en),
    .rx_data(544'b0),
    .rx_valid(16'b0),
    .rx_rvalid(16'b0),
    .sb_tx_data(sb_tx_data),
    .sb_tx_valid(sb_tx_valid),
    .sb_rx_data(1'b0),
    .sb_rx_valid(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // Report one control output that is not 0 or 1
  task check_output(input [8*20-1:0] name, input [63:0] value, input integer width);
    integer bit_index;
    reg bad;
    begin
      bad = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) bad = 1;
      end
      checks = checks + 1;
      if (bad) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 20) $display("unknown %0s = %h at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // Check every control output
  task check_all;
    begin
      check_output("pl_trdy", pl_trdy, 1);
      check_output("pl_valid", pl_valid, 1);
      check_output("pl_state_sts", pl_state_sts, 4);
      check_output("pl_inband_pres", pl_inband_pres, 1);
      check_output("pl_error", pl_error, 1);
      check_output("pl_cerror", pl_cerror, 1);
      check_output("pl_nferror", pl_nferror, 1);
      check_output("pl_trainerror", pl_trainerror, 1);
      check_output("pl_phyinrecenter", pl_phyinrecenter, 1);
      check_output("pl_stallreq", pl_stallreq, 1);
      check_output("pl_speedmode", pl_speedmode, 3);
      check_output("pl_lnk_cfg", pl_lnk_cfg, 3);
      check_output("pl_clk_req", pl_clk_req, 1);
      check_output("pl_wake_ack", pl_wake_ack, 1);
      check_output("pl_cfg_vld", pl_cfg_vld, 1);
      check_output("pl_cfg_crd", pl_cfg_crd, 1);
      check_output("pl_cfg_rdy", pl_cfg_rdy, 1);
      check_output("tx_valid", tx_valid, 16);
      check_output("tx_rvalid", tx_rvalid, 16);
      check_output("tx_track", tx_track, 16);
      check_output("tx_clk_en", tx_clk_en, 1);
      check_output("tx_lane_en", tx_lane_en, 34);
      check_output("sb_tx_valid", sb_tx_valid, 1);
      check_output("sb_tx_data", sb_tx_data, 1);
      check_output("scan_out", scan_out, 16);
    end
  endtask

  initial begin
    $display("xprop: resets low from an unknown state");
    #50;

    // Release the resets between edges
    $display("xprop: releasing the resets at %0.1f ns", $realtime);
    #0.3 rst_core_n = 1;
    #0.1 rst_rx_n = 1;
    #2.0 rst_sb_n = 1;

    // Wait for the synchronizers, then check on every core edge
    #30;
    $display("xprop: checking control outputs from %0.1f ns", $realtime);
    repeat (100) begin
      @(negedge clk_core);
      check_all;
    end

    $display("xprop: %0d checks, %0d unknown", checks, unknown_count);
    if (unknown_count == 0 && checks > 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
