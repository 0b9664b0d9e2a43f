// Lane model self-test

module lanes_selftest;

  import lphy_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  logic reset = 1;
  lane_mode_t mode = LANES_IDLE;
  width_t width = WIDTH_FULL;
  bit reversed = 0;
  int near_fail_a = -1;
  int near_fail_b = -1;
  int far_fail_a = -1;
  int far_fail_b = -1;
  logic [33:0] fail_outbound = '0;
  logic [33:0] fail_stuck = '0;

  logic [543:0] near_tx_data;
  logic [15:0] near_tx_valid;
  logic [15:0] near_tx_rvalid;
  logic [15:0] near_tx_track;
  logic near_tx_clk_en;
  logic [33:0] near_tx_lane_en;
  logic [543:0] near_rx_data;
  logic [15:0] near_rx_valid;
  logic [15:0] near_rx_rvalid;
  logic [543:0] far_rx_data;
  logic [15:0] far_rx_valid;
  logic [15:0] far_rx_rvalid;
  logic [15:0] far_rx_track;
  logic far_rx_clk_en;
  logic [33:0] far_rx_lane_en;

  always #0.5 clk = !clk;

  lphy_tb_lane_tx transmitter (
    .clk(clk),
    .reset(reset),
    .mode(mode),
    .width(width),
    .reversed(reversed),
    .fail_a(near_fail_a),
    .fail_b(near_fail_b),
    .clk_idle(8),
    .free_run(1'b0),
    .lane_data(near_tx_data),
    .valid(near_tx_valid),
    .rvalid(near_tx_rvalid),
    .track(near_tx_track),
    .clk_en(near_tx_clk_en),
    .lane_en(near_tx_lane_en)
  );

  lphy_tb_package package_model (
    .reversed(reversed),
    .break_valid(1'b0),
    .valid_fault(16'b0),
    .valid_flip(16'b0),
    .fail_outbound(fail_outbound),
    .fail_inbound(34'b0),
    .fail_stuck(fail_stuck),
    .pattern_outbound(34'b0),
    .pattern_inbound(34'b0),
    .near_tx_data(near_tx_data),
    .near_tx_valid(near_tx_valid),
    .near_tx_rvalid(near_tx_rvalid),
    .near_tx_track(near_tx_track),
    .near_tx_clk_en(near_tx_clk_en),
    .near_tx_lane_en(near_tx_lane_en),
    .near_rx_data(near_rx_data),
    .near_rx_valid(near_rx_valid),
    .near_rx_rvalid(near_rx_rvalid),
    .far_tx_data(544'b0),
    .far_tx_valid(16'b0),
    .far_tx_rvalid(16'b0),
    .far_rx_data(far_rx_data),
    .far_rx_valid(far_rx_valid),
    .far_rx_rvalid(far_rx_rvalid),
    .far_rx_track(far_rx_track),
    .far_rx_clk_en(far_rx_clk_en),
    .far_rx_lane_en(far_rx_lane_en)
  );

  lphy_tb_lane_rx receiver (
    .clk(clk),
    .reset(reset),
    .mode(mode),
    .width(width),
    .fail_a(far_fail_a),
    .fail_b(far_fail_b),
    .lane_data(far_rx_data),
    .valid(far_rx_valid),
    .rvalid(far_rx_rvalid),
    .track(far_rx_track),
    .clk_en(far_rx_clk_en),
    .lane_en(far_rx_lane_en)
  );

  // Run one configuration through every lane mode
  task automatic run_case(input bit reverse, input width_t half, input int fail_a, input int fail_b, input bit stuck);
    int beats;
    int failed_far [$];
    $display("case reversed %0d width %s failures %0d %0d", reverse, half.name(), fail_a, fail_b);
    reset = 1;
    reversed = reverse;
    width = half;
    fail_outbound = '0;
    fail_stuck = '0;
    if (fail_a >= 0) fail_outbound[fail_a] = 1;
    if (fail_b >= 0) fail_outbound[fail_b] = 1;
    if (stuck) fail_stuck = '1;
    near_fail_a = fail_a;
    near_fail_b = fail_b;
    far_fail_a = -1;
    far_fail_b = -1;
    if (fail_b >= 0) far_fail_a = reverse ? 33 - fail_b : fail_b;
    if (fail_a >= 0) begin
      if (far_fail_a < 0) far_fail_a = reverse ? 33 - fail_a : fail_a;
      else far_fail_b = reverse ? 33 - fail_a : fail_a;
    end
    if (far_fail_b >= 0 && far_fail_b < far_fail_a) begin
      int swap;
      swap = far_fail_a;
      far_fail_a = far_fail_b;
      far_fail_b = swap;
    end
    repeat (3) @(posedge clk);
    reset = 0;

    // Check the lane IDs
    receiver.start_lane_id();
    mode = LANES_LANEID;
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < 34; lane++) begin
      bit lane_failed;
      lane_failed = (far_fail_a == lane || far_fail_b == lane);
      if (!lane_failed && receiver.id_match[lane] != !reverse) fail($sformatf("lane %0d ID match %0d", lane, receiver.id_match[lane]));
      if (!lane_failed && receiver.id_swap[lane] != reverse) fail($sformatf("lane %0d ID swap %0d", lane, receiver.id_swap[lane]));
      if (lane_failed && (receiver.id_match[lane] || receiver.id_swap[lane])) fail($sformatf("failed lane %0d passed its ID", lane));
    end

    // Compare the pattern through the repair once the lane ID group of eight has ended. The failed lanes carry
    // no position and are masked.
    mode = LANES_IDLE;
    repeat (10) @(posedge clk);
    receiver.start_compare();
    mode = LANES_PATTERN;
    repeat (64) @(posedge clk);
    mode = LANES_IDLE;
    repeat (2) @(posedge clk);
    for (int lane = 0; lane < 34; lane++) begin
      if (receiver.compared[lane] != (repair_position(lane, far_fail_a, far_fail_b) >= 0)) begin
        fail($sformatf("lane %0d compared %0d", lane, receiver.compared[lane]));
      end
      if (receiver.compare_errors[lane] != 0) fail($sformatf("lane %0d shows %0d errors", lane, receiver.compare_errors[lane]));
    end

    // Send flits
    mode = LANES_DATA;
    for (int flit = 0; flit < 6; flit++) begin
      logic [2047:0] data;
      for (int beat = 0; beat < 4; beat++) data[512*beat +: 512] = random_beat();
      transmitter.send_flit(data);
    end
    repeat (60) @(posedge clk);
    beats = 0;
    while (transmitter.sent.size() > 0 && receiver.received.size() > 0) begin
      beat_t expected;
      beat_t seen;
      expected = transmitter.sent.pop_front();
      seen = receiver.received.pop_front();
      if (seen.data != expected.data) fail($sformatf("beat %0d differs: %h", beats, seen.data ^ expected.data));
      if (seen.cycle != expected.cycle + 1) fail($sformatf("beat %0d took %0d cycles", beats, seen.cycle - expected.cycle));
      beats++;
    end
    if (beats != 24 || transmitter.sent.size() != 0 || receiver.received.size() != 0) fail($sformatf("%0d beats matched", beats));
    mode = LANES_IDLE;
  endtask

  // Send a vector set and compare every lane cycle
  task automatic check_vectors(input string name, input width_t half, input bit reverse, input int fail_a, input int fail_b);
    logic [511:0] beats [64];
    logic [543:0] lanes [128];
    logic [65:0] framing [128];
    int cycles;
    int matched;
    cycles = (half == WIDTH_FULL) ? 64 : 128;
    $readmemh({"tb/vectors/", name, "_beats.hex"}, beats);
    $readmemh({"tb/vectors/", name, "_lanes.hex"}, lanes, 0, cycles - 1);
    $readmemh({"tb/vectors/", name, "_valid.hex"}, framing, 0, cycles - 1);
    reset = 1;
    reversed = reverse;
    width = half;
    near_fail_a = fail_a;
    near_fail_b = fail_b;
    fail_outbound = '0;
    repeat (2) @(posedge clk);
    reset = 0;
    receiver.check_lane_en = 0;
    mode = LANES_DATA;
    for (int beat = 0; beat < 64; beat++) begin
      beat_t record;
      record.data = beats[beat];
      transmitter.pending.push_back(record);
    end
    matched = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (near_tx_data !== lanes[cycle]) fail($sformatf("%s cycle %0d lanes differ in %h", name, cycle, near_tx_data ^ lanes[cycle]));
      else if ({near_tx_lane_en, near_tx_track, near_tx_valid} !== framing[cycle]) fail($sformatf("%s cycle %0d framing differs", name, cycle));
      else matched++;
    end
    $display("vectors %s: %0d of %0d lane cycles match", name, matched, cycles);
    repeat (4) @(posedge clk);
    transmitter.sent.delete();
    receiver.received.delete();
    receiver.check_lane_en = 1;
    mode = LANES_IDLE;
  endtask

  initial begin
    int pairs [6][2] = '{'{-1, -1}, '{3, 9}, '{16, 17}, '{5, 30}, '{20, 33}, '{0, 16}};
    for (int reverse = 0; reverse < 2; reverse++) begin
      for (int half = 0; half < 3; half++) begin
        for (int pair = 0; pair < 6; pair++) begin
          run_case(reverse[0], width_t'(half), pairs[pair][0], pairs[pair][1], pair[0]);
        end
      end
    end

    // Compare the transmitter with the reference vectors
    check_vectors("x32", WIDTH_FULL, 0, -1, -1);
    check_vectors("x32_rev_fail", WIDTH_FULL, 1, 13, 28);
    check_vectors("x16_low_fail", WIDTH_LOW, 0, 3, 9);
    check_vectors("x16_high_rev", WIDTH_HIGH, 1, 3, -1);

    // Plant a pattern sent through a repair that the receive map lacks, and see the shifted lanes fail
    begin
      int errors_before;
      int failed_lanes;
      errors_before = error_count;
      error_limit = 0;
      reset = 1;
      repeat (2) @(posedge clk);
      reset = 0;
      reversed = 0;
      width = WIDTH_FULL;
      fail_outbound = '0;
      near_fail_a = 5;
      near_fail_b = -1;
      far_fail_a = -1;
      far_fail_b = -1;
      receiver.start_compare();
      mode = LANES_PATTERN;
      repeat (64) @(posedge clk);
      mode = LANES_IDLE;
      repeat (10) @(posedge clk);
      failed_lanes = 0;
      for (int lane = 0; lane < 34; lane++) failed_lanes += (receiver.compare_errors[lane] != 0);
      error_count = errors_before;
      error_limit = 100000;
      if (failed_lanes != 11) fail($sformatf("planted repair without a receive map failed %0d lanes, expected 11", failed_lanes));
      else $display("planted repair without a receive map seen as expected, %0d lanes failed", failed_lanes);
    end

    // Plant a wrong repair and see it caught
    begin
      int errors_before;
      errors_before = error_count;
      error_limit = 1000;
      reset = 1;
      repeat (2) @(posedge clk);
      reset = 0;
      receiver.check_lane_en = 0;
      fail_outbound = '0;
      fail_outbound[4] = 1;
      near_fail_a = 4;
      far_fail_a = 5;
      mode = LANES_DATA;
      transmitter.send_flit({4{random_beat()}});
      repeat (20) @(posedge clk);
      if (receiver.received.size() == 4 && receiver.received[0].data == transmitter.sent[0].data) begin
        fail("planted wrong repair was not seen");
      end else begin
        $display("planted wrong repair seen as expected");
      end
      error_count = errors_before;
    end

    if (error_count == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
