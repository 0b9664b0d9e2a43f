// Receive data path unit test

`timescale 1ps / 1ps

module tb_rx;

  parameter int COMPARE_LANES = 34;

  localparam logic [1:0] X32 = 2'd0;
  localparam logic [1:0] X16_LOW = 2'd1;
  localparam logic [1:0] X16_HIGH = 2'd2;
  localparam int COMPARE_BEATS = 320;
  localparam int ERROR_LIMIT = 4;

  // Clocks, clk_rx drifting slowly against clk_core
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  bit rx_running = 1'b0;
  int rx_half = 501;

  always #500 clk_core = ~clk_core;

  initial begin
    #173;
    forever begin
      wait (rx_running);
      #(rx_half) clk_rx = 1'b1;
      #(rx_half) clk_rx = 1'b0;
    end
  end

  // Resets through the same synchronizers as the top level
  logic rst_core_pin = 1'b1;
  logic rst_rx_pin = 1'b1;
  logic core_rst_n;
  logic rx_rst_n;
  logic rx_rst_async_n;

  lphy_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_pin),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  lphy_reset_sync u_rx_reset (
    .clk(clk_rx),
    .rst_in_n(rst_rx_pin),
    .test_mode(1'b0),
    .rst_out_n(rx_rst_n),
    .rst_async_n(rx_rst_async_n)
  );

  // Unit under test
  logic [543:0] rx_data = '0;
  logic [15:0] rx_valid = '0;
  logic [15:0] rx_rvalid = '0;
  logic pl_valid;
  logic [511:0] pl_data;
  logic [1:0] width = X32;
  logic [5:0] fail_a = '0;
  logic fail_a_vld = 1'b0;
  logic [5:0] fail_b = '0;
  logic fail_b_vld = 1'b0;
  logic use_rvalid = 1'b0;
  logic deliver = 1'b0;
  logic reseed = 1'b0;
  logic ready;
  logic reset_seen;
  logic overflow;
  logic valid_error;
  logic compare_start = 1'b0;
  logic compare_phase = 1'b0;
  logic [9:0] compare_beats = 10'(COMPARE_BEATS);
  logic [7:0] error_limit = 8'(ERROR_LIMIT);
  logic compare_done;
  logic [33:0] compare_fail;
  logic [34*8-1:0] error_counts;
  logic laneid_start = 1'b0;
  logic laneid_done;
  logic [33:0] laneid_match;
  logic [33:0] laneid_swap;

  lphy_rx #(
    .COMPARE_LANES(COMPARE_LANES)
  ) dut (
    .clk_rx(clk_rx),
    .rx_rst_n(rx_rst_n),
    .rx_rst_async_n(rx_rst_async_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_rvalid(rx_rvalid),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .width(width),
    .fail_a(fail_a),
    .fail_a_vld(fail_a_vld),
    .fail_b(fail_b),
    .fail_b_vld(fail_b_vld),
    .use_rvalid(use_rvalid),
    .deliver(deliver),
    .reseed(reseed),
    .ready(ready),
    .reset_seen(reset_seen),
    .overflow(overflow),
    .valid_error(valid_error),
    .compare_start(compare_start),
    .compare_phase(compare_phase),
    .compare_beats(compare_beats),
    .error_limit(error_limit),
    .compare_done(compare_done),
    .compare_fail(compare_fail),
    .error_counts(error_counts),
    .laneid_start(laneid_start),
    .laneid_done(laneid_done),
    .laneid_match(laneid_match),
    .laneid_swap(laneid_swap)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[rx] FAIL %s (at %0t)", what, $time);
    end
  endtask

  // Seeds and scrambler as given in the interface specification
  function automatic logic [22:0] spec_seed(input int lane);
    case (lane % 8)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  logic [22:0] tx_state [32];
  logic [22:0] pattern_state [32];

  function automatic logic [15:0] scramble_step(ref logic [22:0] state);
    logic [15:0] word;
    for (int i = 0; i < 16; i++) begin
      word[i] = state[22];
      state = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
    end
    return word;
  endfunction

  // Position carried by a physical lane after repair, -1 when idle
  function automatic int carried(input int p);
    int lower_below;
    int upper_above;
    lower_below = 0;
    upper_above = 0;
    if ((fail_a_vld && fail_a == p) || (fail_b_vld && fail_b == p)) begin
      return -1;
    end
    if (fail_a_vld && fail_a <= 16 && fail_a < p) lower_below++;
    if (fail_b_vld && fail_b <= 16 && fail_b < p) lower_below++;
    if (fail_a_vld && fail_a >= 17 && fail_a > p) upper_above++;
    if (fail_b_vld && fail_b >= 17 && fail_b > p) upper_above++;
    if (p - lower_below <= 15) begin
      return p - lower_below;
    end
    if (p - 2 + upper_above >= 16) begin
      return p - 2 + upper_above;
    end
    return -1;
  endfunction

  // Logical lane at a receive position, -1 when idle
  function automatic int logical_at(input int position);
    if (position < 0) begin
      return -1;
    end
    case (width)
      X16_LOW: return (position < 16) ? position : -1;
      X16_HIGH: return (position >= 16) ? position - 16 : -1;
      default: return position;
    endcase
  endfunction

  function automatic logic [543:0] random_lanes();
    logic [543:0] lanes;
    for (int i = 0; i < 17; i++) begin
      lanes[32*i +: 32] = $urandom;
    end
    return lanes;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // Partner transmitter
  task automatic drive_valid(input logic [15:0] valid);
    if (use_rvalid) begin
      rx_rvalid <= valid;
      rx_valid <= ~valid;
    end else begin
      rx_valid <= valid;
      rx_rvalid <= 16'h1234;
    end
  endtask

  task automatic switch_valid(input bit redundant);
    @(negedge clk_rx);
    rx_valid <= '0;
    rx_rvalid <= '0;
    @(negedge clk_core);
    use_rvalid <= redundant;
    core_cycles(8);
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_rx);
      rx_data <= random_lanes();
      drive_valid(16'h0000);
    end
  endtask

  task automatic send_lanes(input logic [543:0] lanes, input logic [15:0] valid);
    @(negedge clk_rx);
    rx_data <= lanes;
    drive_valid(valid);
  endtask

  // Position and logical lane of each physical lane, set with the configuration
  int physical_position [34];
  int physical_lane [34];

  function automatic void refresh_map();
    for (int p = 0; p < 34; p++) begin
      physical_position[p] = carried(p);
      physical_lane[p] = logical_at(physical_position[p]);
    end
  endfunction

  task automatic send_word(input logic [15:0] words [32]);
    logic [543:0] lanes;
    lanes = random_lanes();
    for (int p = 0; p < 34; p++) begin
      if (physical_lane[p] >= 0) begin
        lanes[16*p +: 16] = words[physical_lane[p]];
      end
    end
    send_lanes(lanes, 16'h0F0F);
  endtask

  logic [511:0] expected [$];
  bit scoreboard_on = 1'b1;

  // Serial scrambling stream of each logical lane, one bit per unit interval
  localparam int STREAM_WORDS = 128;
  bit stream [32][16*STREAM_WORDS];
  int stream_word [32];
  bit use_stream = 1'b0;

  function automatic void build_streams();
    logic [22:0] state;
    for (int l = 0; l < 32; l++) begin
      state = spec_seed(l);
      for (int interval = 0; interval < 16*STREAM_WORDS; interval++) begin
        stream[l][interval] = state[22];
        state = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
      end
    end
  endfunction

  // Key of the next word on a lane, from the serial stream or the word scrambler
  function automatic logic [15:0] next_key(input int l);
    logic [15:0] key;
    if (!use_stream) begin
      return scramble_step(tx_state[l]);
    end
    for (int i = 0; i < 16; i++) begin
      key[i] = stream[l][16*stream_word[l] + i];
    end
    stream_word[l]++;
    return key;
  endfunction

  // Every beat sent, for cases that look up delivered beats by position
  logic [511:0] sent_log [$];

  // Send a beat as one word cycle in x32 and two in x16. The loop over the cycles
  // keeps Verilator from copying the lane loops into every caller.
  task automatic send_beat(input logic [511:0] beat);
    logic [15:0] words [32];
    int cycles;
    int low;
    int high;
    if (scoreboard_on) begin
      expected.push_back(beat);
    end
    sent_log.push_back(beat);
    cycles = (width == X32) ? 1 : 2;
    for (int c = 0; c < cycles; c++) begin
      for (int l = 0; l < 32; l++) begin
        low = (width == X32) ? l : l + 32 * c;
        high = (width == X32) ? l + 32 : l + 16 + 32 * c;
        words[l] = (width == X32 || l < 16) ? {beat[8*high +: 8], beat[8*low +: 8]} ^ next_key(l) : 16'h0000;
      end
      send_word(words);
    end
  endtask

  task automatic send_split_flit(input int pause);
    send_beat(random_beat());
    send_beat(random_beat());
    rx_idle(pause);
    send_beat(random_beat());
    send_beat(random_beat());
  endtask

  task automatic send_flits(input int count);
    repeat (4 * count) begin
      send_beat(random_beat());
    end
  endtask

  // Core-side stimulus on the falling edge
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  // Wait until the buffer takes words again
  int open_wait;
  int longest_flush = 0;

  task automatic wait_open(input int limit);
    open_wait = 0;
    while (!(ready && !dut.flush_request) && open_wait < limit) begin
      @(negedge clk_core);
      open_wait++;
    end
  endtask

  // The partner starts to send only after the answer has crossed the sideband,
  // so wait for any buffer flush that the entry starts
  task automatic enter_active();
    @(negedge clk_core);
    reseed <= 1'b1;
    deliver <= 1'b1;
    for (int l = 0; l < 32; l++) begin
      tx_state[l] = spec_seed(l);
      stream_word[l] = 0;
    end
    @(negedge clk_core);
    reseed <= 1'b0;
    core_cycles(2);
    wait_open(60);
    check(open_wait + 3 <= 20, $sformatf("buffer open %0d cycles after the entry to Active", open_wait + 3));
    if (open_wait + 3 > longest_flush) begin
      longest_flush = open_wait + 3;
    end
  endtask

  task automatic leave_active();
    @(negedge clk_core);
    deliver <= 1'b0;
  endtask

  task automatic configure(input logic [1:0] new_width, input int a, input int b);
    @(negedge clk_core);
    width <= new_width;
    fail_a_vld <= (a >= 0);
    fail_a <= (a >= 0) ? 6'(a) : 6'd0;
    fail_b_vld <= (b >= 0);
    fail_b <= (b >= 0) ? 6'(b) : 6'd0;
    core_cycles(8);
    refresh_map();
  endtask

  // Monitor the RDI: data, flit cadence and latency from the buffer read
  int cycle = 0;
  int read_cycles [$];
  int delivered = 0;
  int bad_data = 0;
  int bad_cadence = 0;
  int bad_latency = 0;
  int latency_seen = 0;
  int last_valid_cycle = 0;
  int flit_beat = 0;
  int overflow_pulses = 0;
  int valid_error_pulses = 0;
  int reset_seen_pulses = 0;
  int ready_drops = 0;
  int outside_active = 0;
  bit deliver_last = 1'b0;
  bit order_watch = 1'b0;
  logic [15:0] order_last;
  int order_errors = 0;
  int order_reads = 0;
  int ready_low_cycles = 0;
  bit ready_last = 1'b0;
  logic [511:0] want;

  // Delivered beats looked up in the sent log, in order and at their place in the flit
  bit hunt_on = 1'b0;
  bit hunt_found;
  bit hunt_cut = 1'b0;
  int hunt_next = 0;
  int hunt_base = 0;
  int hunt_beat = 0;
  int hunt_bad = 0;
  int hunt_after_cut = 0;

  task automatic hunt_start();
    hunt_next = sent_log.size();
    hunt_base = sent_log.size();
    hunt_beat = 0;
    hunt_bad = 0;
    hunt_after_cut = 0;
    hunt_cut = 1'b0;
    hunt_on = 1'b1;
  endtask

  // Outputs count only once the core domain has been reset
  always @(posedge clk_core) begin
    cycle++;
    if (core_rst_n && dut.u_read.read_enable && dut.u_read.flit_deliver) begin
      read_cycles.push_back(cycle);
    end
    if (pl_valid && core_rst_n) begin
      delivered++;
      if (read_cycles.size() >= ((width == X32) ? 1 : 2)) begin
        latency_seen = cycle - read_cycles.pop_front();
        if (width != X32) begin
          void'(read_cycles.pop_front());
        end
        if (latency_seen != ((width == X32) ? 4 : 5)) begin
          bad_latency++;
          $display("[rx] latency %0d at cycle %0d", latency_seen, cycle);
        end
      end else begin
        bad_latency++;
      end
      if (scoreboard_on) begin
        if (expected.size() == 0) begin
          bad_data++;
          $display("[rx] unexpected beat at cycle %0d", cycle);
        end else begin
          want = expected.pop_front();
          if (pl_data !== want) begin
            bad_data++;
            if (bad_data < 4) begin
              $display("[rx] beat mismatch at cycle %0d\n  got  %h\n  want %h", cycle, pl_data, want);
            end
          end
        end
      end
      if ((flit_beat != 0) && (cycle - last_valid_cycle != ((width == X32) ? 1 : 2))) begin
        bad_cadence++;
      end
      flit_beat = (flit_beat + 1) % 4;
      last_valid_cycle = cycle;
    end
    if (core_rst_n && pl_valid && !deliver_last) begin
      outside_active++;
    end
    if (core_rst_n && pl_valid && hunt_on) begin
      hunt_found = 1'b0;
      for (int i = hunt_next; i < sent_log.size() && !hunt_found; i++) begin
        if (sent_log[i] == pl_data && (i - hunt_base) % 4 == hunt_beat) begin
          hunt_found = 1'b1;
          hunt_next = i + 1;
        end
      end
      hunt_beat = (hunt_beat + 1) % 4;
      if (!hunt_found) begin
        hunt_bad++;
      end
      if (hunt_cut) begin
        hunt_after_cut++;
      end
    end
    deliver_last = deliver;
    if (core_rst_n && order_watch && dut.r1_valid) begin
      if (dut.physical[15:0] <= order_last) begin
        order_errors++;
      end
      order_last = dut.physical[15:0];
      order_reads++;
    end
    if (ready_last && !(core_rst_n && ready)) begin
      ready_drops++;
    end
    if (core_rst_n && !ready) begin
      ready_low_cycles++;
    end
    ready_last = ready && core_rst_n;
    if (core_rst_n) begin
      overflow_pulses += int'(overflow);
      valid_error_pulses += int'(valid_error);
      reset_seen_pulses += int'(reset_seen);
    end
  end

  task automatic clear_monitor();
    expected.delete();
    read_cycles.delete();
    flit_beat = 0;
  endtask

  // Send flits and check that every beat arrives
  task automatic data_case(input string name, input int flits, input int pause = 0);
    int mark_data;
    int mark_cadence;
    int mark_latency;
    int mark_delivered;
    mark_data = bad_data;
    mark_cadence = bad_cadence;
    mark_latency = bad_latency;
    mark_delivered = delivered;
    if (pause > 0) begin
      send_split_flit(pause);
    end
    send_flits(flits);
    rx_idle(40);
    check(expected.size() == 0, {name, ": every beat delivered"});
    check(delivered - mark_delivered == 4 * (flits + int'(pause > 0)), {name, ": beat count"});
    check(bad_data == mark_data, {name, ": data"});
    check(bad_cadence == mark_cadence, {name, ": flit cadence"});
    check(bad_latency == mark_latency, {name, ": latency"});
    $display("[rx] %s: %0d beats, latency %0d", name, delivered - mark_delivered, latency_seen);
  endtask

  // Send flits after a word that was not written in Active, and check that none is delivered
  task automatic closed_case(input string name, input int flits);
    int mark_delivered;
    mark_delivered = delivered;
    scoreboard_on = 1'b0;
    send_flits(flits);
    rx_idle(40);
    scoreboard_on = 1'b1;
    clear_monitor();
    check(delivered == mark_delivered, {name, ": nothing delivered until the next flush"});
    $display("[rx] %s: %0d beats delivered", name, delivered - mark_delivered);
  endtask

  // Flits back to back with a bad valid word (16'h0F0E on both valid inputs) on one data word. Flits stored
  // whole before it are delivered, nothing after it, and traffic is correct after the next flush.
  task automatic bad_word_case(input string name, input int bad_flit, input int bad_beat);
    logic [15:0] words [32];
    logic [543:0] lanes;
    logic [511:0] beat;
    int mark_delivered;
    int mark_errors;
    int cycles;
    int low;
    int high;
    mark_delivered = delivered;
    mark_errors = valid_error_pulses;
    scoreboard_on = 1'b0;
    hunt_start();
    for (int flit = 0; flit < bad_flit + 4; flit++) begin
      for (int index = 0; index < 4; index++) begin
        beat = random_beat();
        sent_log.push_back(beat);
        cycles = (width == X32) ? 1 : 2;
        for (int c = 0; c < cycles; c++) begin
          for (int l = 0; l < 32; l++) begin
            low = (width == X32) ? l : l + 32 * c;
            high = (width == X32) ? l + 32 : l + 16 + 32 * c;
            words[l] = (width == X32 || l < 16) ? {beat[8*high +: 8], beat[8*low +: 8]} ^ next_key(l) : 16'h0000;
          end
          lanes = random_lanes();
          for (int p = 0; p < 34; p++) begin
            if (physical_lane[p] >= 0) begin
              lanes[16*p +: 16] = words[physical_lane[p]];
            end
          end
          @(negedge clk_rx);
          rx_data <= lanes;
          if (flit == bad_flit && index == bad_beat && c == cycles - 1) begin
            rx_valid <= 16'h0F0E;
            rx_rvalid <= 16'h0F0E;
          end else begin
            drive_valid(16'h0F0F);
          end
        end
      end
    end
    rx_idle(40);
    hunt_on = 1'b0;
    scoreboard_on = 1'b1;
    clear_monitor();
    check(valid_error_pulses - mark_errors == 1, {name, ": one valid_error pulse"});
    check(hunt_bad == 0, {name, ": every delivered beat is a sent beat in place"});
    check(delivered - mark_delivered == 4 * bad_flit, $sformatf("%s: %0d beats delivered, expected the %0d flits before the bad word",
                                                               name, delivered - mark_delivered, bad_flit));
    $display("[rx] %s: %0d beats delivered, %0d out of place", name, delivered - mark_delivered, hunt_bad);

    // Restart the buffer as training does on the retrain
    leave_active();
    enter_active();
    data_case({name, ", then a flush"}, 2);
  endtask

  // Pattern phase with errors injected at fixed places. Lane 16 carries no
  // position without a failure, so its errors must not be counted.
  function automatic bit inject(input int p, input int word);
    if (word >= COMPARE_BEATS) return (p == 5);
    if (p == 3) return word < 5;
    if (p == 20) return 1'b1;
    if (p == 33) return word == 100;
    if (p == 16) return (word >= 7) && (word <= 9);
    if (p == 0) return word == COMPARE_BEATS - 1;
    return 1'b0;
  endfunction

  function automatic int expected_count(input int p, input bit with_errors);
    if (!with_errors) return 0;
    case (p)
      0: return 1;
      3: return 5;
      20: return 255;
      33: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic send_pattern(input bit with_errors, input int words = COMPARE_BEATS + 8);
    logic [15:0] position_word [32];
    logic [543:0] lanes;
    for (int q = 0; q < 32; q++) begin
      pattern_state[q] = spec_seed(q);
    end
    for (int w = 0; w < words; w++) begin
      for (int q = 0; q < 32; q++) begin
        position_word[q] = scramble_step(pattern_state[q]);
      end
      lanes = random_lanes();
      for (int p = 0; p < 34; p++) begin
        if (physical_position[p] >= 0) begin
          lanes[16*p +: 16] = position_word[physical_position[p]];
        end
        if (with_errors && inject(p, w)) begin
          lanes[16*p +: 16] = lanes[16*p +: 16] ^ (16'h0001 << (w % 16));
        end
      end
      send_lanes(lanes, 16'h0F0F);
    end
    rx_idle(20);
  endtask

  // Pattern through the repair shift of the receive map on all 32 positions, with
  // every word of one lane corrupted. Lanes without a position carry noise.
  task automatic send_repaired_pattern(input int bad_lane);
    logic [15:0] position_word [32];
    logic [543:0] lanes;
    for (int q = 0; q < 32; q++) begin
      pattern_state[q] = spec_seed(q);
    end
    for (int w = 0; w < COMPARE_BEATS + 8; w++) begin
      for (int q = 0; q < 32; q++) begin
        position_word[q] = scramble_step(pattern_state[q]);
      end
      lanes = random_lanes();
      for (int p = 0; p < 34; p++) begin
        if (physical_position[p] >= 0) begin
          lanes[16*p +: 16] = position_word[physical_position[p]];
        end
        if (p == bad_lane) begin
          lanes[16*p +: 16] = lanes[16*p +: 16] ^ 16'h0100;
        end
      end
      send_lanes(lanes, 16'h0F0F);
    end
    rx_idle(20);
  endtask

  task automatic compare_repaired(input string name, input logic [1:0] new_width, input int a, input int b, input int bad_lane);
    int bad_counts;
    int bad_fails;
    bit want_fail;
    configure(new_width, a, b);
    for (int phase = 0; phase < ((COMPARE_LANES < 34) ? 2 : 1); phase++) begin
      @(negedge clk_core);
      compare_phase <= phase[0];
      compare_start <= 1'b1;
      @(negedge clk_core);
      compare_start <= 1'b0;
      core_cycles(2);
      wait_open(60);
      send_repaired_pattern(bad_lane);
      for (int i = 0; i < 200 && !compare_done; i++) begin
        @(negedge clk_core);
      end
      check(compare_done, {name, ": compare_done"});
    end
    bad_counts = 0;
    bad_fails = 0;
    for (int p = 0; p < 34; p++) begin
      want_fail = (p == bad_lane) && (physical_position[p] >= 0);
      if (compare_fail[p] != want_fail) begin
        bad_fails++;
        if (bad_fails <= 4) begin
          $display("[rx] %s: lane %0d fail %0d, count %0d", name, p, compare_fail[p], error_counts[8*p +: 8]);
        end
      end
      if (!want_fail && error_counts[8*p +: 8] != 8'd0) begin
        bad_counts++;
      end
    end
    check(bad_fails == 0, {name, ": failed lanes"});
    check(bad_counts == 0, {name, ": error counts of good and masked lanes"});
    $display("[rx] %s: %0d lanes reported wrongly", name, bad_fails);
  endtask

  task automatic compare_phase_run(input bit phase, input bit with_errors);
    @(negedge clk_core);
    compare_phase <= phase;
    compare_start <= 1'b1;
    @(negedge clk_core);
    compare_start <= 1'b0;
    check(!compare_done, "compare_done low after start");
    core_cycles(2);
    wait_open(60);
    send_pattern(with_errors);
    for (int i = 0; i < 200 && !compare_done; i++) begin
      @(negedge clk_core);
    end
    check(compare_done, "compare_done after the phase");
  endtask

  task automatic compare_check(input string name, input bit phase1_done, input bit with_errors, input bit old_errors);
    int want_count;
    bit compared;
    int bad_counts;
    int bad_fails;
    bad_counts = 0;
    bad_fails = 0;
    for (int p = 0; p < 34; p++) begin
      compared = (p < COMPARE_LANES) || phase1_done;
      if (compared) begin
        want_count = expected_count(p, with_errors);
      end else begin
        want_count = expected_count(p, old_errors);
      end
      if (error_counts[8*p +: 8] != 8'(want_count)) begin
        bad_counts++;
        $display("[rx] lane %0d count %0d, want %0d", p, error_counts[8*p +: 8], want_count);
      end
      if (compare_fail[p] != (compared && want_count > ERROR_LIMIT)) begin
        bad_fails++;
        $display("[rx] lane %0d fail %0d", p, compare_fail[p]);
      end
    end
    check(bad_counts == 0, {name, ": error counts"});
    check(bad_fails == 0, {name, ": failed lanes"});
  endtask

  // Lane ID words, straight or swapped, with one corrupted word on a lane
  task automatic laneid_run(input bit swapped, input int corrupt_lane);
    logic [543:0] lanes;
    @(negedge clk_core);
    laneid_start <= 1'b1;
    @(negedge clk_core);
    laneid_start <= 1'b0;

    // Expect the buffer to flush before the partner sends its lane IDs
    repeat (2) @(negedge clk_core);
    check(!ready, "flush at the lane ID start");
    while (!ready) begin
      @(negedge clk_core);
    end
    for (int w = 0; w < 16; w++) begin
      for (int p = 0; p < 34; p++) begin
        lanes[16*p +: 16] = {8'hA5, swapped ? 8'(33 - p) : 8'(p)};
      end
      if (corrupt_lane >= 0 && w == 9) begin
        lanes[16*corrupt_lane +: 16] = 16'hA5FF;
      end
      send_lanes(lanes, 16'h0F0F);
    end
    rx_idle(30);
  endtask

  task automatic wait_ready(input int limit, input string name, input int drops_from, input int low_from, input int drops = 1);
    int waited;
    waited = 0;
    while (!ready && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    check(ready, {name, ": ready returns"});
    check(ready_drops - drops_from == drops, {name, ": ready fell as often as the resets"});
    $display("[rx] %s: ready low for %0d cycles", name, ready_low_cycles - low_from);
  endtask

  // Resets in mid-traffic
  event rx_reset_request;
  event core_reset_request;

  initial begin
    forever begin
      @(rx_reset_request);
      repeat (7) @(negedge clk_rx);
      rst_rx_pin = 1'b0;
      repeat (3) @(negedge clk_rx);
      rst_rx_pin = 1'b1;
    end
  end

  // Mark delivery as cut a few cycles after the receive reset asserts
  event cut_watch_request;

  initial begin
    forever begin
      @(cut_watch_request);
      @(negedge rx_rst_n);
      core_cycles(6);
      hunt_cut = 1'b1;
    end
  end

  // Receive reset some 50 words into a pattern phase
  event late_rx_reset_request;

  initial begin
    forever begin
      @(late_rx_reset_request);
      repeat (50) @(negedge clk_rx);
      -> rx_reset_request;
    end
  end

  event deliver_drop_request;

  initial begin
    forever begin
      @(deliver_drop_request);
      @(posedge pl_valid);
      core_cycles(2);
      deliver = 1'b0;
    end
  end

  initial begin
    forever begin
      @(core_reset_request);
      core_cycles(5);
      rst_core_pin = 1'b0;
      deliver = 1'b0;
      core_cycles(3);
      rst_core_pin = 1'b1;
    end
  end

  // Watchdog
  initial begin
    #50ms;
    $display("[rx] FAIL watchdog");
    $fatal(1, "timeout");
  end

  initial begin
    bit outputs_quiet;
    int mark;
    int overflow_in_case;
    int low_mark;
    int delivered_mark;
    int drops_mark;
    logic [33:0] want_match;

    $display("[rx] COMPARE_LANES %0d", COMPARE_LANES);
    refresh_map();

    // Power-up with clk_rx stopped
    #1;
    rst_core_pin = 1'b0;
    rst_rx_pin = 1'b0;
    core_cycles(4);
    rst_core_pin = 1'b1;
    rst_rx_pin = 1'b1;
    outputs_quiet = 1'b1;
    repeat (300) begin
      @(negedge clk_core);
      if (ready || pl_valid || overflow || valid_error || reset_seen || compare_done || laneid_done) begin
        outputs_quiet = 1'b0;
      end
    end
    check(outputs_quiet, "clk_rx stopped: core outputs quiet and not ready");
    check(!$isunknown({ready, pl_valid, overflow, valid_error, reset_seen, compare_done, compare_fail, laneid_done}),
          "clk_rx stopped: control outputs known");
    low_mark = ready_low_cycles;
    drops_mark = ready_drops;
    rx_running = 1'b1;
    wait_ready(60, "clk_rx started", drops_mark, low_mark, 0);
    check(reset_seen_pulses == 0, "no reset_seen at power-up");

    // x32 traffic, back to back and a short burst
    enter_active();
    data_case("x32 no failures", 7);
    data_case("x32 short burst", 1);
    data_case("x32 pause inside a flit", 0, 20);

    // Repair undo with two failed lanes
    configure(X32, 5, 20);
    data_case("x32 failed 5 and 20", 3);
    configure(X32, 3, 9);
    data_case("x32 failed 3 and 9", 3);
    configure(X32, 19, 30);
    data_case("x32 failed 19 and 30", 3);
    configure(X32, 16, 33);
    data_case("x32 failed 16 and 33", 3);
    configure(X32, 0, 15);
    data_case("x32 failed 0 and 15", 3);

    // x16 halves after an odd number of x32 flits
    leave_active();
    configure(X16_LOW, 4, 25);
    enter_active();
    data_case("x16 low failed 4 and 25", 3);
    data_case("x16 pause inside a flit", 1, 20);
    leave_active();
    configure(X16_HIGH, 2, 28);
    enter_active();
    data_case("x16 high failed 2 and 28", 3);
    leave_active();
    configure(X16_HIGH, 17, -1);
    enter_active();
    data_case("x16 high failed 17", 1);
    leave_active();
    configure(X32, -1, -1);
    enter_active();

    // Redundant valid, switched with both valid inputs idle
    switch_valid(1'b1);
    data_case("x32 redundant valid", 2);
    switch_valid(1'b0);

    // Bad valid word between flits. The buffer stays closed until training flushes it on the retrain.
    mark = valid_error_pulses;
    send_lanes(random_lanes(), 16'h00F0);
    closed_case("x32 after a bad valid word between flits", 1);
    check(valid_error_pulses - mark == 1, "valid_error pulse on a bad valid word");
    leave_active();
    enter_active();
    data_case("x32 after a bad valid word and a flush", 1);

    // Bad valid word on a data word in a stream of flits
    bad_word_case("x32 bad valid word in beat 2 of flit 3", 3, 2);
    bad_word_case("x32 bad valid word in beat 0 of flit 1", 1, 0);
    bad_word_case("x32 bad valid word in beat 3 of flit 2", 2, 3);
    leave_active();
    configure(X16_LOW, 4, 9);
    enter_active();
    bad_word_case("x16 bad valid word in beat 1 of flit 2", 2, 1);
    leave_active();
    configure(X32, -1, -1);
    enter_active();

    // Stop clk_rx while idle
    rx_running = 1'b0;
    core_cycles(100);
    check(ready, "ready held while clk_rx is stopped");
    rx_running = 1'b1;
    data_case("x32 after clk_rx stop", 2);

    // Receive reset in mid-traffic, then traffic at once
    mark = reset_seen_pulses;
    low_mark = ready_low_cycles;
    drops_mark = ready_drops;
    -> rx_reset_request;
    send_flits(4);
    scoreboard_on = 1'b0;
    rx_idle(10);
    clear_monitor();
    check(reset_seen_pulses - mark == 1, "reset_seen pulse on a receive reset");
    wait_ready(60, "receive reset", drops_mark, low_mark);
    scoreboard_on = 1'b1;
    enter_active();
    data_case("x32 after receive reset", 3);

    // Core reset in mid-traffic
    mark = reset_seen_pulses;
    low_mark = ready_low_cycles;
    drops_mark = ready_drops;
    -> core_reset_request;
    send_flits(3);
    scoreboard_on = 1'b0;
    rx_idle(10);
    clear_monitor();
    check(reset_seen_pulses == mark, "no reset_seen on a core reset");
    wait_ready(60, "core reset", drops_mark, low_mark);
    scoreboard_on = 1'b1;
    enter_active();
    data_case("x32 after core reset", 3);

    // Receive reset while clk_rx is stopped inside the flush handshake
    leave_active();
    mark = reset_seen_pulses;
    low_mark = ready_low_cycles;
    drops_mark = ready_drops;
    rst_core_pin = 1'b0;
    core_cycles(3);
    rst_core_pin = 1'b1;
    wait (dut.u_write.flush_ack);
    rx_running = 1'b0;
    rst_rx_pin = 1'b0;
    core_cycles(20);
    rst_rx_pin = 1'b1;
    core_cycles(80);
    check(!ready, "clk_rx stopped in the handshake: not ready");
    rx_running = 1'b1;
    clear_monitor();
    wait_ready(60, "clk_rx stopped in the handshake", drops_mark, low_mark);
    enter_active();
    data_case("x32 after a stopped handshake", 2);

    // Overflow with clk_rx running at twice the rate
    mark = overflow_pulses;
    scoreboard_on = 1'b0;
    rx_half = 250;
    order_last = '0;
    order_reads = 0;
    order_watch = 1'b1;
    for (int i = 1; i <= 160; i++) begin
      send_lanes({34{16'(i)}}, 16'h0F0F);
    end
    rx_half = 501;
    rx_idle(40);
    order_watch = 1'b0;
    check(order_errors == 0, "overflow: buffer reads stay in order");
    check(order_reads < 160, "overflow: beats dropped, not written");
    check(overflow_pulses - mark > 0, "overflow pulse when the buffer is full");
    $display("[rx] overflow: %0d pulses, %0d of 160 beats read", overflow_pulses - mark, order_reads);
    overflow_in_case = overflow_pulses;
    mark = reset_seen_pulses;
    low_mark = ready_low_cycles;
    drops_mark = ready_drops;
    rst_rx_pin = 1'b0;
    repeat (3) @(negedge clk_rx);
    rst_rx_pin = 1'b1;
    rx_idle(10);
    clear_monitor();
    check(reset_seen_pulses - mark == 1, "reset_seen after overflow recovery");
    wait_ready(60, "overflow recovery", drops_mark, low_mark);
    scoreboard_on = 1'b1;
    enter_active();
    data_case("x32 after overflow", 2);

    // Overflow of scrambled flits while delivering. The first dropped word closes the buffer, so every beat
    // delivered is one that was sent, in its place, and nothing is delivered after the flits stored before it.
    mark = overflow_pulses;
    delivered_mark = delivered;
    scoreboard_on = 1'b0;
    hunt_start();
    rx_half = 250;
    send_flits(40);
    rx_half = 501;
    rx_idle(60);
    hunt_on = 1'b0;
    check(overflow_pulses - mark > 0, "overflow while delivering: overflow pulse");
    check(hunt_bad == 0, "overflow while delivering: every delivered beat is a sent beat in place");
    check(delivered > delivered_mark, "overflow while delivering: the flits before the overflow delivered");
    $display("[rx] overflow while delivering: %0d beats delivered, %0d out of place", delivered - delivered_mark, hunt_bad);
    closed_case("overflow while delivering", 1);
    overflow_in_case = overflow_pulses;
    clear_monitor();
    scoreboard_on = 1'b1;
    leave_active();
    enter_active();
    data_case("x32 after an overflow while delivering", 2);

    // Leave Active in the middle of a flit
    scoreboard_on = 1'b0;
    mark = delivered;
    -> deliver_drop_request;
    send_flits(2);
    rx_idle(20);
    clear_monitor();
    scoreboard_on = 1'b1;
    check(delivered - mark > 0 && delivered - mark < 8, "deliver low stops delivery within a flit");
    check(outside_active == 0, "no beat delivered outside Active");

    // Pattern compare
    mark = delivered;
    compare_phase_run(1'b0, 1'b1);
    if (COMPARE_LANES < 34) begin
      compare_check("compare phase 0", 1'b0, 1'b1, 1'b0);
      compare_phase_run(1'b1, 1'b1);
    end
    compare_check("compare with errors", 1'b1, 1'b1, 1'b0);
    compare_phase_run(1'b0, 1'b0);
    compare_check("clean compare, phase 0", 1'b0, 1'b0, 1'b1);
    if (COMPARE_LANES < 34) begin
      compare_phase_run(1'b1, 1'b0);
      compare_check("clean compare, phase 1", 1'b1, 1'b0, 1'b1);
    end
    check(delivered == mark, "no delivery outside Active");

    // Lane ID check
    laneid_run(1'b0, -1);
    check(laneid_done, "laneid_done");
    check(laneid_match == '1 && laneid_swap == '0, "lane ID straight");
    laneid_run(1'b1, 7);
    want_match = '1;
    want_match[7] = 1'b0;
    check(laneid_done, "laneid_done swapped");
    check(laneid_match == '0 && laneid_swap == want_match, "lane ID swapped, lane 7 corrupted");

    // Compare through the repair shift of the receive map
    leave_active();
    compare_repaired("compare through repair, lane 5 failed", X32, 5, -1, -1);
    compare_repaired("compare through repair, lanes 3 and 25 failed, lane 7 bad", X32, 3, 25, 7);
    compare_repaired("compare through repair, lanes 16 and 17 failed", X32, 16, 17, -1);
    compare_repaired("compare through repair, x16 high, lanes 20 and 30 failed, lane 21 bad", X16_HIGH, 20, 30, 21);

    // Scrambler advance per lane word, against the serial streams
    build_streams();
    use_stream = 1'b1;
    leave_active();
    configure(X16_LOW, -1, -1);
    enter_active();
    data_case("x16 low against the serial stream", 6);
    leave_active();
    configure(X16_HIGH, 3, 30);
    enter_active();
    data_case("x16 high against the serial stream", 6);
    leave_active();
    configure(X32, -1, -1);
    enter_active();
    data_case("x32 against the serial stream", 6);
    use_stream = 1'b0;
    leave_active();
    enter_active();

    // Receive reset in Active while the partner goes on sending until it stalls
    data_case("x32 before a receive reset", 2);
    scoreboard_on = 1'b0;
    hunt_start();
    -> rx_reset_request;
    -> cut_watch_request;
    send_flits(150);
    rx_idle(40);
    hunt_on = 1'b0;
    check(hunt_bad == 0, "receive reset while the partner sends: every delivered beat in place");
    check(hunt_after_cut == 0, "receive reset while the partner sends: nothing delivered after the reset");
    $display("[rx] receive reset while the partner sends: %0d beats out of place, %0d after the reset", hunt_bad, hunt_after_cut);
    leave_active();
    laneid_run(1'b0, -1);
    check(laneid_done && laneid_match == '1, "lane ID after a receive reset in Active");
    clear_monitor();
    scoreboard_on = 1'b1;
    enter_active();
    data_case("x32 after the retrain", 3);

    // Receive reset in a pattern phase, then data with the flit count in step
    leave_active();
    @(negedge clk_core);
    compare_phase <= 1'b0;
    compare_start <= 1'b1;
    @(negedge clk_core);
    compare_start <= 1'b0;
    core_cycles(2);
    wait_open(60);
    -> late_rx_reset_request;
    send_pattern(1'b0, 400);
    for (int i = 0; i < 200 && !compare_done; i++) begin
      @(negedge clk_core);
    end
    check(compare_done, "receive reset in a pattern phase: compare_done");
    clear_monitor();
    enter_active();
    data_case("x32 after a receive reset in a pattern phase", 3);

    // Core reset while the partner goes on sending, after a lane ID check so that
    // a fault of the previous case does not carry over
    leave_active();
    laneid_run(1'b0, -1);
    enter_active();
    data_case("x32 before a core reset", 2);
    scoreboard_on = 1'b0;
    -> core_reset_request;
    send_flits(150);
    rx_idle(20);
    clear_monitor();
    scoreboard_on = 1'b1;
    enter_active();
    data_case("x32 after a core reset while the partner sent", 3);

    check(overflow_pulses == overflow_in_case, "overflow only in the overflow case");
    check(valid_error_pulses == 5, "valid_error only on the bad valid words");

    $display("[rx] longest flush on entry to Active: %0d cycles", longest_flush);
    $display("[rx] %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "receive unit test failed");
    end
    $finish;
  end

endmodule
