// Partner model self-test, two partners through the package model

module partner_selftest;

  import lphy_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_sb = 0;
  bit reversed = 0;
  logic [33:0] fail_outbound = '0;
  logic [33:0] fail_inbound = '0;

  logic [543:0] a_tx_data;
  logic [15:0] a_tx_valid;
  logic [15:0] a_tx_rvalid;
  logic [15:0] a_tx_track;
  logic a_tx_clk_en;
  logic [33:0] a_tx_lane_en;
  logic [543:0] a_rx_data;
  logic [15:0] a_rx_valid;
  logic [15:0] a_rx_rvalid;
  logic [543:0] b_tx_data;
  logic [15:0] b_tx_valid;
  logic [15:0] b_tx_rvalid;
  logic [15:0] b_tx_track;
  logic b_tx_clk_en;
  logic [33:0] b_tx_lane_en;
  logic [543:0] b_rx_data;
  logic [15:0] b_rx_valid;
  logic [15:0] b_rx_rvalid;
  logic [15:0] b_rx_track;
  logic b_rx_clk_en;
  logic [33:0] b_rx_lane_en;
  logic a_sb_data;
  logic a_sb_valid;
  logic b_sb_data;
  logic b_sb_valid;

  always #0.5 clk_a = !clk_a;
  initial begin
    #0.3;
    forever #0.5 clk_b = !clk_b;
  end
  always #2.5 clk_sb = !clk_sb;

  lphy_tb_partner near (
    .clk(clk_a),
    .clk_far(clk_b),
    .clk_sb(clk_sb),
    .tx_data(a_tx_data),
    .tx_valid(a_tx_valid),
    .tx_rvalid(a_tx_rvalid),
    .tx_track(a_tx_track),
    .tx_clk_en(a_tx_clk_en),
    .tx_lane_en(a_tx_lane_en),
    .rx_data(a_rx_data),
    .rx_valid(a_rx_valid),
    .rx_rvalid(a_rx_rvalid),
    .rx_track(b_tx_track),
    .rx_clk_en(b_tx_clk_en),
    .rx_lane_en(34'h3ffffffff),
    .sb_out_data(a_sb_data),
    .sb_out_valid(a_sb_valid),
    .sb_in_data(b_sb_data),
    .sb_in_valid(b_sb_valid)
  );

  lphy_tb_package package_model (
    .reversed(reversed),
    .break_valid(1'b0),
    .valid_fault(16'b0),
    .valid_flip(16'b0),
    .fail_outbound(fail_outbound),
    .fail_inbound(fail_inbound),
    .fail_stuck(34'b0),
    .pattern_outbound(34'b0),
    .pattern_inbound(34'b0),
    .near_tx_data(a_tx_data),
    .near_tx_valid(a_tx_valid),
    .near_tx_rvalid(a_tx_rvalid),
    .near_tx_track(a_tx_track),
    .near_tx_clk_en(a_tx_clk_en),
    .near_tx_lane_en(a_tx_lane_en),
    .near_rx_data(a_rx_data),
    .near_rx_valid(a_rx_valid),
    .near_rx_rvalid(a_rx_rvalid),
    .far_tx_data(b_tx_data),
    .far_tx_valid(b_tx_valid),
    .far_tx_rvalid(b_tx_rvalid),
    .far_rx_data(b_rx_data),
    .far_rx_valid(b_rx_valid),
    .far_rx_rvalid(b_rx_rvalid),
    .far_rx_track(b_rx_track),
    .far_rx_clk_en(b_rx_clk_en),
    .far_rx_lane_en(b_rx_lane_en)
  );

  lphy_tb_partner far (
    .clk(clk_b),
    .clk_far(clk_a),
    .clk_sb(clk_sb),
    .tx_data(b_tx_data),
    .tx_valid(b_tx_valid),
    .tx_rvalid(b_tx_rvalid),
    .tx_track(b_tx_track),
    .tx_clk_en(b_tx_clk_en),
    .tx_lane_en(b_tx_lane_en),
    .rx_data(b_rx_data),
    .rx_valid(b_rx_valid),
    .rx_rvalid(b_rx_rvalid),
    .rx_track(b_rx_track),
    .rx_clk_en(b_rx_clk_en),
    .rx_lane_en(b_rx_lane_en),
    .sb_out_data(b_sb_data),
    .sb_out_valid(b_sb_valid),
    .sb_in_data(a_sb_data),
    .sb_in_valid(a_sb_valid)
  );

  // Check that no data word leaves a die before the other die delivers
  always @(posedge clk_a) begin
    if (near.transmitter.sent_mode == LANES_DATA && a_tx_valid != 0 && far.rx_mode != LANES_DATA) begin
      fail($sformatf("near die sent data with the far die in %s", far.state.name()));
    end
  end

  always @(posedge clk_b) begin
    if (far.transmitter.sent_mode == LANES_DATA && b_tx_valid != 0 && near.rx_mode != LANES_DATA) begin
      fail($sformatf("far die sent data with the near die in %s", near.state.name()));
    end
  end

  // Wait for both dies in a state, with a time limit
  task automatic wait_both(input train_state_t target, input int limit_ns);
    realtime start;
    start = $realtime;
    while (!(near.state == target && far.state == target &&
             (target != LT_ACTIVE || near.transmit_started && far.transmit_started))) begin
      @(posedge clk_a);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("dies not in %s after %0d ns: near %s, far %s", target.name(), limit_ns,
                       near.state.name(), far.state.name()));
        return;
      end
    end
    $display("both dies in %s at %0.1f ns", target.name(), $realtime);
  endtask

  // Send flits both ways and compare
  task automatic traffic(input int flits);
    int matched;
    for (int flit = 0; flit < flits; flit++) begin
      near.flits.push_back({random_beat(), random_beat(), random_beat(), random_beat()});
      far.flits.push_back({random_beat(), random_beat(), random_beat(), random_beat()});
    end
    repeat (8 * flits + 40) @(posedge clk_a);
    matched = 0;
    while (near.transmitter.sent.size() > 0 && far.receiver.received.size() > 0) begin
      if (near.transmitter.sent.pop_front().data != far.receiver.received.pop_front().data) fail("near to far beat differs");
      else matched++;
    end
    while (far.transmitter.sent.size() > 0 && near.receiver.received.size() > 0) begin
      if (far.transmitter.sent.pop_front().data != near.receiver.received.pop_front().data) fail("far to near beat differs");
      else matched++;
    end
    if (matched != 8 * flits) fail($sformatf("%0d of %0d beats matched", matched, 8 * flits));
    else $display("traffic: %0d beats matched", matched);
  endtask

  // Train from reset with a package setting
  task automatic train(input bit reverse, input logic [33:0] outbound, input logic [33:0] inbound,
                       input width_t expected_width);
    near.reset = 1;
    far.reset = 1;
    reversed = reverse;
    fail_outbound = outbound;
    fail_inbound = inbound;
    repeat (20) @(posedge clk_sb);
    near.transmitter.sent.delete();
    near.receiver.received.delete();
    far.transmitter.sent.delete();
    far.receiver.received.delete();
    near.reset = 0;
    #333;
    far.reset = 0;
    wait_both(LT_ACTIVE, 60000);
    if (near.tx_width != expected_width) fail($sformatf("near transmit width %s", near.tx_width.name()));
    if (near.tx_reversed != reverse || far.tx_reversed != reverse) fail("reversal not detected");
    $display("near map %s %0d %0d, far map %s %0d %0d", near.tx_width.name(), near.tx_fail_a, near.tx_fail_b,
             far.tx_width.name(), far.tx_fail_a, far.tx_fail_b);
  endtask

  initial begin
    logic [33:0] none;
    logic [33:0] two;
    logic [33:0] low_bad;
    none = '0;
    two = '0;
    two[4] = 1;
    two[25] = 1;
    low_bad = '0;
    low_bad[1] = 1;
    low_bad[6] = 1;
    low_bad[11] = 1;
    low_bad[20] = 1;

    near.receiver.check_lane_en = 0;
    near.sideband.verbose = 0;
    far.sideband.verbose = 0;
    train(0, none, none, WIDTH_FULL);
    traffic(10);

    // Enter L1 from the near die, leave it from the far die
    near.pm_wanted = 1;
    wait_both(LT_L1, 20000);
    far.retrain_wanted = 1;
    wait_both(LT_ACTIVE, 60000);
    traffic(4);

    // Retrain from the near die
    near.retrain_wanted = 1;
    wait (near.state != LT_ACTIVE);
    wait_both(LT_ACTIVE, 60000);
    traffic(4);

    train(1, two, two, WIDTH_FULL);
    traffic(6);

    // Retrain over the repaired link, where both dies send patterns through their repair
    near.retrain_wanted = 1;
    wait (near.state != LT_ACTIVE);
    wait_both(LT_ACTIVE, 60000);
    if (near.tx_fail_a < 0 || near.tx_fail_b < 0 || far.tx_fail_a < 0 || far.tx_fail_b < 0) fail("repair lost in the retrain");
    traffic(4);

    // Degrade the near transmit direction to each half of the far die
    train(1, low_bad, none, WIDTH_LOW);
    traffic(6);
    train(0, low_bad, none, WIDTH_HIGH);
    traffic(6);

    // Plant a packet of 63 cycles and see the framing check catch it
    far.sideband.check_framing = 0;
    near.sideband.short_packet_once = 1;
    near.sideband.send(train_message(SB_TRAIN_REQ, 8'h7F, '0, '0, 0));
    repeat (400) @(posedge clk_sb);
    if (far.sideband.framing_errors == 0) fail("planted short packet was not seen");
    else $display("planted short packet seen as expected");

    // Plant a sender that ignores its request credits and see the full ring flagged
    begin
      int errors_before;
      errors_before = error_count;
      error_limit = 0;
      far.hold_ring[RING_REQUEST] = 1;
      near.sideband.send_credits[RING_REQUEST] = 40;
      for (int number = 0; number < RING_ENTRIES[RING_REQUEST] + 2; number++) begin
        near.sideband.send(train_message(SB_ADAPTER, 8'(number), '0, '0, 0));
      end
      repeat ((RING_ENTRIES[RING_REQUEST] + 4) * 100) @(posedge clk_sb);
      error_count = errors_before;
      error_limit = 100000;
      if (far.sideband.full_ring_messages != 2) fail($sformatf("%0d messages reached the full ring, expected 2",
                                                               far.sideband.full_ring_messages));
      else $display("planted credit overflow seen as expected");
    end

    if (error_count == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL with %0d errors", error_count);
    $finish;
  end

  // Stop a hung self-test
  initial begin
    #2ms;
    $display("SELFTEST FAIL: watchdog");
    $finish;
  end

endmodule
