// Transmit data path unit test

module tb_lphy_tx;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 16384;
  localparam int X32 = 0;
  localparam int X16_LOW = 1;
  localparam int X16_HIGH = 2;
  localparam int IDLE = 0;
  localparam int DATA = 1;
  localparam int PATTERN = 2;
  localparam int LANEID = 3;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic lp_irdy = 1'b0;
  logic lp_valid = 1'b0;
  logic [511:0] lp_data = '0;
  logic pl_trdy;
  logic [1:0] mode = 2'd0;
  logic accept = 1'b0;
  logic reseed = 1'b0;
  logic clk_run = 1'b0;
  logic [1:0] width = 2'd0;
  logic reversed = 1'b0;
  logic [5:0] fail_a = 6'd0;
  logic fail_a_vld = 1'b0;
  logic [5:0] fail_b = 6'd0;
  logic fail_b_vld = 1'b0;
  logic free_run = 1'b0;
  logic [7:0] clk_idle = 8'd0;
  logic empty;
  logic [543:0] tx_data;
  logic [15:0] tx_valid;
  logic [15:0] tx_rvalid;
  logic [15:0] tx_track;
  logic tx_clk_en;
  logic [33:0] tx_lane_en;

  lphy_tx dut (.*);

  always #0.5 clk = ~clk;

  // Expected outputs by cycle, and what each edge sampled
  logic [543:0] expect_data [CYCLES];
  bit expect_valid [CYCLES];
  bit data_word_at [CYCLES];
  bit take_at [CYCLES];
  bit narrow_at [CYCLES];
  bit reset_at [CYCLES];
  int mode_at [CYCLES];
  bit free_run_at [CYCLES];
  bit clk_run_at [CYCLES];
  int clk_idle_at [CYCLES];
  logic [33:0] enables_at [CYCLES];

  // Reference scramblers
  logic [22:0] scrambler [32];

  // Link configuration and its lane placement
  int placement [34];
  int source [32];

  int cycle = 0;
  int errors = 0;
  int words_checked = 0;
  int last_valid = -1;
  bit check_clock = 1'b0;

  // Seeds by lane mod 8, from the interface specification
  function automatic logic [22:0] seed_of(int lane);
    logic [22:0] seeds [8];
    seeds = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB, 23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};
    return seeds[lane % 8];
  endfunction

  function automatic void reseed_scramblers();
    for (int lane = 0; lane < 32; lane++) begin
      scrambler[lane] = seed_of(lane);
    end
  endfunction

  // Shift one lane scrambler through 16 unit intervals
  function automatic logic [15:0] next_key(int lane);
    logic [15:0] key;
    logic [22:0] state;
    logic feedback;
    state = scrambler[lane];
    for (int interval = 0; interval < 16; interval++) begin
      key[interval] = state[22];
      feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      state = {state[21:0], feedback};
    end
    scrambler[lane] = state;
    return key;
  endfunction

  // Logical lane sent at position q, or -1
  function automatic int lane_at(int position, int link_width, bit link_reversed);
    bit low;
    low = position < 16;
    if (link_width == X32) begin
      return link_reversed ? 31 - position : position;
    end
    if (link_width == X16_LOW) begin
      if (!link_reversed) begin
        return low ? position : -1;
      end
      return low ? -1 : 31 - position;
    end
    if (!link_reversed) begin
      return low ? -1 : position - 16;
    end
    return low ? 15 - position : -1;
  endfunction

  // Fill low positions upward and high positions downward over the lanes that work
  function automatic void build_placement(int first_fail, int second_fail);
    int rank;
    for (int lane = 0; lane < 34; lane++) begin
      placement[lane] = -1;
    end
    rank = 0;
    for (int lane = 0; lane < 34 && rank < 16; lane++) begin
      if (lane != first_fail && lane != second_fail) begin
        placement[lane] = rank;
        rank++;
      end
    end
    rank = 0;
    for (int lane = 33; lane >= 0 && rank < 16; lane--) begin
      if (lane != first_fail && lane != second_fail) begin
        placement[lane] = 31 - rank;
        rank++;
      end
    end
  endfunction

  // Lanes that carry a position in use
  function automatic logic [33:0] data_enables();
    logic [33:0] enables;
    for (int lane = 0; lane < 34; lane++) begin
      enables[lane] = placement[lane] >= 0 && source[placement[lane]] >= 0;
    end
    return enables;
  endfunction

  // Lanes that carry a position after repair, whatever the width
  function automatic logic [33:0] pattern_enables();
    logic [33:0] enables;
    for (int lane = 0; lane < 34; lane++) begin
      enables[lane] = placement[lane] >= 0;
    end
    return enables;
  endfunction

  // Set width, reversal and failures while the mode is idle
  task automatic configure(int link_width, bit link_reversed, int first_fail, int second_fail);
    width = 2'(link_width);
    reversed = link_reversed;
    fail_a_vld = first_fail >= 0;
    fail_a = fail_a_vld ? 6'(first_fail) : 6'd0;
    fail_b_vld = second_fail >= 0;
    fail_b = fail_b_vld ? 6'(second_fail) : 6'd0;
    build_placement(first_fail, second_fail);
    for (int position = 0; position < 32; position++) begin
      source[position] = lane_at(position, link_width, link_reversed);
    end
  endtask

  // Put one cycle of logical lane words on the expected physical lanes. A pattern
  // goes through the repair shift on all 32 positions, and lanes without a position are idle.
  function automatic void expect_words(int at, logic [15:0] words [32], bit pattern);
    logic [543:0] lanes;
    int position;
    lanes = '0;
    for (int lane = 0; lane < 34; lane++) begin
      position = placement[lane];
      if (pattern && position >= 0) begin
        lanes[16*lane +: 16] = words[lane_at(position, X32, reversed)];
      end else if (position >= 0 && source[position] >= 0) begin
        lanes[16*lane +: 16] = words[source[position]];
      end
    end
    expect_data[at] = lanes;
    expect_valid[at] = 1'b1;
  endfunction

  // Pattern and lane ID words leave in groups of eight, so a mode change waits for the group
  int group_words = 0;
  int last_sent = IDLE;

  // Record what the next edge samples and predict its words
  function automatic void sample_edge(int edge_number);
    logic [15:0] words [32];
    logic [15:0] second [32];
    bit take;
    int sent;
    sent = int'(mode);
    if ((last_sent == PATTERN || last_sent == LANEID) && sent != last_sent && group_words % 8 != 0) begin
      sent = last_sent;
    end
    if (last_sent == DATA && sent != DATA && edge_number > 0 && take_at[edge_number - 1] && narrow_at[edge_number - 1]) begin
      sent = DATA;
    end
    if (!rst_n) begin
      sent = IDLE;
      group_words = 0;
    end else if ((sent == PATTERN && !reseed) || sent == LANEID) begin
      group_words++;
    end
    last_sent = sent;
    take = lp_irdy && lp_valid && pl_trdy;
    take_at[edge_number] = take;
    narrow_at[edge_number] = width != 2'(X32);
    reset_at[edge_number] = !rst_n;
    mode_at[edge_number] = sent;
    free_run_at[edge_number] = free_run;
    clk_run_at[edge_number] = clk_run;
    clk_idle_at[edge_number] = int'(clk_idle);
    enables_at[edge_number] = (sent == DATA) ? data_enables() : (sent == PATTERN) ? pattern_enables() : (sent == IDLE) ? 34'h0 : {34{1'b1}};

    // Hold the enables of the beat's own map for the second word of an x16 beat after an exit
    if (sent == DATA && int'(mode) != DATA && rst_n) begin
      enables_at[edge_number] = enables_at[edge_number - 1];
    end

    if (!rst_n) begin
      for (int at = edge_number; at < CYCLES; at++) begin
        expect_valid[at] = 1'b0;
        expect_data[at] = '0;
        data_word_at[at] = 1'b0;
      end
      reseed_scramblers();
      return;
    end

    if (reseed) begin
      reseed_scramblers();
    end

    if (take && width == 2'(X32)) begin
      for (int lane = 0; lane < 32; lane++) begin
        words[lane] = {lp_data[8*(lane+32) +: 8], lp_data[8*lane +: 8]} ^ next_key(lane);
      end
      expect_words(edge_number + 3, words, 1'b0);
      data_word_at[edge_number + 3] = 1'b1;
    end else if (take) begin
      for (int lane = 0; lane < 32; lane++) begin
        words[lane] = 16'h0000;
        second[lane] = 16'h0000;
      end
      for (int lane = 0; lane < 16; lane++) begin
        words[lane] = {lp_data[8*(lane+16) +: 8], lp_data[8*lane +: 8]} ^ next_key(lane);
        second[lane] = {lp_data[8*(lane+48) +: 8], lp_data[8*(lane+32) +: 8]} ^ next_key(lane);
      end
      expect_words(edge_number + 3, words, 1'b0);
      expect_words(edge_number + 4, second, 1'b0);
      data_word_at[edge_number + 3] = 1'b1;
      data_word_at[edge_number + 4] = 1'b1;
    end

    if (sent == PATTERN && !reseed) begin
      for (int lane = 0; lane < 32; lane++) begin
        words[lane] = next_key(lane);
      end
      expect_words(edge_number + 3, words, 1'b1);
    end

    if (sent == LANEID) begin
      for (int lane = 0; lane < 34; lane++) begin
        expect_data[edge_number + 3][16*lane +: 16] = {8'hA5, 8'(lane)};
      end
      expect_valid[edge_number + 3] = 1'b1;
    end
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("  FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Beat still in T1 to T4 after this edge
  function automatic bit beat_in_flight(int at);
    for (int back = 0; back <= 4; back++) begin
      if (at - back < 0 || reset_at[at - back]) begin
        return 1'b0;
      end
      if (take_at[at - back] && (back < 4 || narrow_at[at - back])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit settled(int at, int span);
    for (int back = 0; back <= span; back++) begin
      if (at - back < 0 || reset_at[at - back] || mode_at[at - back] != mode_at[at]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare the outputs of this cycle
  function automatic void check_outputs();
    logic [33:0] enables;
    bit clock;
    bit in_reset;
    in_reset = reset_at[cycle];

    if (tx_data !== expect_data[cycle]) begin
      for (int lane = 0; lane < 34; lane++) begin
        if (tx_data[16*lane +: 16] !== expect_data[cycle][16*lane +: 16]) begin
          fail($sformatf("lane %0d is %h, expected %h", lane, tx_data[16*lane +: 16], expect_data[cycle][16*lane +: 16]));
        end
      end
    end
    if (tx_valid !== (expect_valid[cycle] ? 16'h0F0F : 16'h0000)) begin
      fail($sformatf("tx_valid is %h", tx_valid));
    end
    if (tx_rvalid !== tx_valid) begin
      fail($sformatf("tx_rvalid is %h, tx_valid %h", tx_rvalid, tx_valid));
    end
    if (tx_track !== (tx_clk_en ? 16'h5555 : 16'h0000)) begin
      fail($sformatf("tx_track is %h with tx_clk_en %b", tx_track, tx_clk_en));
    end
    if (expect_valid[cycle]) begin
      words_checked++;
      last_valid = cycle;
    end

    // Check the lane enables of the mode three edges back
    enables = '0;
    if (cycle >= 3 && !reset_at[cycle] && !reset_at[cycle-1] && !reset_at[cycle-2] && !reset_at[cycle-3]) begin
      enables = enables_at[cycle - 3];
    end
    if (tx_lane_en !== enables) begin
      fail($sformatf("tx_lane_en is %h, expected %h", tx_lane_en, enables));
    end

    if (empty !== !beat_in_flight(cycle)) begin
      fail($sformatf("empty is %b", empty));
    end

    // Check the forwarded clock in a settled mode
    if (in_reset && tx_clk_en !== 1'b0) begin
      fail("tx_clk_en set in reset");
    end

    // The partner writes each word at the clk_rx edge after the one that samples it, in any mode
    if (!in_reset && cycle > 0 && data_word_at[cycle - 1] && tx_clk_en !== 1'b1) begin
      fail($sformatf("tx_clk_en is 0 in the cycle after the data word of cycle %0d", cycle - 1));
    end
    if (check_clock && settled(cycle, 4)) begin
      case (mode_at[cycle])
        DATA: clock = free_run_at[cycle] || clk_run_at[cycle] || expect_valid[cycle]
                      || (last_valid >= 0 && cycle - last_valid <= (clk_idle_at[last_valid] > 0 ? clk_idle_at[last_valid] : 1));
        PATTERN: clock = 1'b1;
        LANEID: clock = 1'b1;
        default: clock = clk_run_at[cycle] || expect_valid[cycle];
      endcase
      clock = clock || data_word_at[cycle - 1];
      if (tx_clk_en !== clock) begin
        fail($sformatf("tx_clk_en is %b, expected %b (last word in cycle %0d)", tx_clk_en, clock, last_valid));
      end
    end
  endfunction

  // Check each cycle, then record what the next edge samples
  always @(negedge clk) begin
    check_outputs();
    #0.3;
    sample_edge(cycle + 1);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Let one clock cycle pass with the inputs as driven
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int index = 0; index < 16; index++) begin
      beat[32*index +: 32] = $urandom();
    end
    return beat;
  endfunction

  // Offer beats with random gaps until the count is accepted
  task automatic send_beats(int count, int gap_percent);
    int sent;
    sent = 0;
    while (sent < count) begin
      lp_valid = ($urandom_range(99) >= gap_percent);
      lp_irdy = lp_valid;
      lp_data = random_beat();
      #0.1;
      if (lp_valid && pl_trdy) begin
        sent++;
      end
      tick();
    end
    lp_valid = 1'b0;
    lp_irdy = 1'b0;
  endtask

  // Enter data mode with a reseed, send beats and drain
  task automatic run_data(string name, int link_width, bit link_reversed, int first_fail, int second_fail, int count);
    int start_words;
    $display("data: %s", name);
    mode = 2'(IDLE);
    accept = 1'b0;
    wait_cycles(6);
    configure(link_width, link_reversed, first_fail, second_fail);
    wait_cycles(3);
    mode = 2'(DATA);
    reseed = 1'b1;
    accept = 1'b1;
    tick();
    reseed = 1'b0;
    start_words = words_checked;
    send_beats(count, 30);
    accept = 1'b0;
    while (!empty) begin
      tick();
    end
    wait_cycles(2);
    if (words_checked - start_words != count * (link_width == X32 ? 1 : 2)) begin
      fail($sformatf("%0d words seen for %0d beats", words_checked - start_words, count));
    end
  endtask

  // Serial scrambling stream of each logical lane, one bit per unit interval
  localparam int STREAM_WORDS = 64;
  bit stream [32][16*STREAM_WORDS];
  int stream_words [34];
  bit stream_watch = 1'b0;
  int stream_errors = 0;

  function automatic void build_streams();
    logic [22:0] state;
    for (int lane = 0; lane < 32; lane++) begin
      state = seed_of(lane);
      for (int interval = 0; interval < 16*STREAM_WORDS; interval++) begin
        stream[lane][interval] = state[22];
        state = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
      end
    end
  endfunction

  // Word k of a lane on the wire must carry unit intervals 16k to 16k+15 of its stream
  always @(negedge clk) begin
    int position;
    int lane;
    int word;
    if (stream_watch && tx_valid == 16'h0F0F) begin
      for (int physical = 0; physical < 34; physical++) begin
        position = placement[physical];
        lane = (position >= 0) ? source[position] : -1;
        if (lane >= 0) begin
          word = stream_words[physical];
          for (int bit_index = 0; bit_index < 16 && word < STREAM_WORDS; bit_index++) begin
            if (tx_data[16*physical + bit_index] !== stream[lane][16*word + bit_index]) begin
              stream_errors++;
              if (stream_errors <= 4) begin
                fail($sformatf("stream: physical lane %0d word %0d bit %0d differs from UI %0d of lane %0d", physical, word, bit_index, 16*word + bit_index, lane));
              end
            end
          end
          stream_words[physical]++;
        end
      end
    end
  end

  // Send zero beats in one width and check the wire against the serial streams
  task automatic run_stream(string name, int link_width, bit link_reversed, int count);
    int sent;
    $display("stream: %s", name);
    mode = 2'(IDLE);
    accept = 1'b0;
    wait_cycles(6);
    configure(link_width, link_reversed, -1, -1);
    wait_cycles(3);
    for (int physical = 0; physical < 34; physical++) begin
      stream_words[physical] = 0;
    end
    stream_errors = 0;
    stream_watch = 1'b1;
    mode = 2'(DATA);
    reseed = 1'b1;
    accept = 1'b1;
    tick();
    reseed = 1'b0;
    sent = 0;
    while (sent < count) begin
      lp_valid = 1'b1;
      lp_irdy = 1'b1;
      lp_data = '0;
      #0.1;
      if (pl_trdy) begin
        sent++;
      end
      tick();
    end
    lp_valid = 1'b0;
    lp_irdy = 1'b0;
    accept = 1'b0;
    while (!empty) begin
      tick();
    end
    wait_cycles(2);
    stream_watch = 1'b0;
    for (int physical = 0; physical < 34; physical++) begin
      if (placement[physical] >= 0 && source[placement[physical]] >= 0 && stream_words[physical] != count * (link_width == X32 ? 1 : 2)) begin
        fail($sformatf("stream: physical lane %0d sent %0d words for %0d beats", physical, stream_words[physical], count));
      end
    end
    $display("stream: %s, %0d words on lane 0, %0d bits differ", name, stream_words[0], stream_errors);
  endtask

  // Enter data mode on a lane map with a fresh reseed
  task automatic start_data(int link_width, bit link_reversed, int first_fail, int second_fail, int idle);
    mode = 2'(IDLE);
    accept = 1'b0;
    lp_valid = 1'b0;
    lp_irdy = 1'b0;
    wait_cycles(6);
    configure(link_width, link_reversed, first_fail, second_fail);
    clk_idle = 8'(idle);
    wait_cycles(3);
    mode = 2'(DATA);
    reseed = 1'b1;
    accept = 1'b1;
    tick();
    reseed = 1'b0;
    wait_cycles(12);
  endtask

  // Watch the lanes for some cycles and measure the forwarded clock after the last valid word
  int tail_words;
  int words_without_enables = 0;
  int tail_length;
  bit tail_restart;

  task automatic watch_tail(int cycles);
    int last;
    int seen;
    last = -1;
    seen = 0;
    tail_length = 0;
    tail_restart = 1'b0;
    for (int index = 0; index < cycles; index++) begin
      tick();
      if (tx_valid != 16'h0000 && tx_lane_en == '0) begin
        words_without_enables++;
      end
      if (tx_valid != 16'h0000) begin
        last = index;
        seen++;
        tail_length = 0;
      end else if (last >= 0 && tx_clk_en === 1'b1) begin
        if (tail_length == index - last - 1) begin
          tail_length++;
        end else begin
          tail_restart = 1'b1;
        end
      end
    end
    tail_words = seen;
  endtask

  // Send a short burst and stay idle in data mode
  task automatic run_clock_tail(int link_width, int beats, int idle);
    int expected;
    int stamp;
    $display("clock tail: %s, %0d beats, CLK_IDLE %0d", link_width == X32 ? "x32" : "x16", beats, idle);
    start_data(link_width, 1'b0, -1, -1, idle);
    stamp = words_checked;
    send_beats(beats, 0);
    watch_tail(idle + 24);
    expected = idle > 0 ? idle : 1;
    if (tail_length != expected || tail_restart) begin
      fail($sformatf("tx_clk_en held %0d cycles after the last word, expected %0d, CLK_IDLE %0d", tail_length, expected, idle));
    end
    if (words_checked - stamp != beats * (link_width == X32 ? 1 : 2)) begin
      fail($sformatf("%0d words seen for %0d beats", words_checked - stamp, beats));
    end
  endtask

  // Beats in flight when training leaves ACTIVE without a stall. Training lowers accept, returns the map to
  // x32 without repair and sets idle mode in one cycle, as at the entry to RESET.
  int exits = 0;
  int exits_between_words = 0;

  task automatic run_exit(int link_width, bit link_reversed, int first_fail, int second_fail, int idle, int offered);
    int stamp;
    int expected;
    int limit;
    int first;
    bit between;
    start_data(link_width, link_reversed, first_fail, second_fail, idle);
    stamp = words_checked;
    first = cycle;
    lp_valid = 1'b1;
    lp_irdy = 1'b1;
    for (int index = 0; index < offered; index++) begin
      lp_data = random_beat();
      tick();
    end

    // A beat taken at the last edge in x16 still has its second word ahead of the exit
    between = link_width != X32 && take_at[cycle];
    lp_data = random_beat();
    mode = 2'(IDLE);
    accept = 1'b0;
    configure(X32, 1'b0, -1, -1);
    tick();
    lp_valid = 1'b0;
    lp_irdy = 1'b0;
    watch_tail(idle + 24);
    expected = 0;
    for (int at = first; at <= cycle; at++) begin
      expected += int'(data_word_at[at]);
    end
    if (words_checked - stamp != expected || expected == 0) begin
      fail($sformatf("exit: %0d words sent, %0d taken before the exit", words_checked - stamp, expected));
    end
    limit = idle > 0 ? idle : 1;
    if (tail_length < 1 || tail_length > limit || tail_restart) begin
      fail($sformatf("exit: tx_clk_en held %0d cycles after the last word, allowed 1 to %0d", tail_length, limit));
    end
    exits++;
    exits_between_words += int'(between);
  endtask

  // Check pl_trdy against the rule of the previous edge
  bit ready_expected = 1'b0;
  always @(negedge clk) begin
    #0.2;
    if (pl_trdy !== (ready_expected && accept && rst_n)) begin
      fail($sformatf("pl_trdy is %b", pl_trdy));
    end
  end
  always @(posedge clk) begin
    ready_expected <= accept && !(lp_irdy && lp_valid && pl_trdy && width != 2'(X32));
    if (!rst_n) begin
      ready_expected <= 1'b0;
    end
  end

  initial begin
    int stamp;
    for (int at = 0; at < CYCLES; at++) begin
      expect_data[at] = '0;
      expect_valid[at] = 1'b0;
      data_word_at[at] = 1'b0;
    end
    configure(X32, 1'b0, -1, -1);
    reseed_scramblers();
    clk_idle = 8'd4;

    $display("reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);
    check_clock = 1'b1;

    // Byte mapping and scrambling with reversal, halves and repair
    run_data("x32", X32, 1'b0, -1, -1, 40);
    run_data("x32 reversed", X32, 1'b1, -1, -1, 24);
    run_data("x32 lane 5 failed", X32, 1'b0, 5, -1, 24);
    run_data("x32 lane 30 failed", X32, 1'b0, 30, -1, 24);
    run_data("x32 reversed, lanes 0 and 33 failed", X32, 1'b1, 0, 33, 24);
    run_data("x32 lanes 3 and 10 failed", X32, 1'b0, 3, 10, 24);
    run_data("x32 lanes 20 and 27 failed", X32, 1'b0, 20, 27, 24);
    run_data("x32 lanes 16 and 17 failed", X32, 1'b0, 16, 17, 24);
    run_data("x32 reversed, lanes 12 and 25 failed", X32, 1'b1, 12, 25, 24);
    run_data("x32 lanes 5 and 16 failed", X32, 1'b0, 5, 16, 16);
    run_data("x32 reversed, lanes 17 and 30 failed", X32, 1'b1, 17, 30, 16);
    run_data("x16 low", X16_LOW, 1'b0, 2, 30, 24);
    run_data("x16 low reversed", X16_LOW, 1'b1, 7, 21, 24);
    run_data("x16 high", X16_HIGH, 1'b0, 1, 19, 24);
    run_data("x16 high reversed", X16_HIGH, 1'b1, 14, 33, 24);
    run_data("x16 low, lanes 4 and 9 failed", X16_LOW, 1'b0, 4, 9, 16);

    // Scrambler advance per lane word, against the serial streams
    build_streams();
    run_stream("x16 low", X16_LOW, 1'b0, 24);
    run_stream("x16 high reversed", X16_HIGH, 1'b1, 24);
    run_stream("x32", X32, 1'b0, 24);

    $display("forwarded clock idle timing");
    for (int idle = 0; idle < 4; idle++) begin
      clk_idle = 8'(idle * 3);
      run_data($sformatf("x32 with CLK_IDLE %0d", idle * 3), X32, 1'b0, -1, -1, 6);
      mode = 2'(DATA);
      wait_cycles(40);
    end
    free_run = 1'b1;
    wait_cycles(20);
    if (tx_clk_en !== 1'b1) begin
      fail("tx_clk_en not held by free running mode");
    end
    free_run = 1'b0;
    clk_run = 1'b1;
    mode = 2'(IDLE);
    wait_cycles(20);
    if (tx_clk_en !== 1'b1) begin
      fail("tx_clk_en not held by clk_run");
    end
    clk_run = 1'b0;
    wait_cycles(5);
    if (tx_clk_en !== 1'b0) begin
      fail("tx_clk_en set in idle mode");
    end

    // Check the forwarded clock after short bursts
    for (int idle_index = 0; idle_index < 4; idle_index++) begin
      int idle_values [4] = '{0, 1, 2, 9};
      run_clock_tail(X32, 1, idle_values[idle_index]);
      run_clock_tail(X32, 3, idle_values[idle_index]);
      run_clock_tail(X16_LOW, 1, idle_values[idle_index]);
      run_clock_tail(X16_HIGH, 2, idle_values[idle_index]);
    end

    // Exit from ACTIVE at every phase of the pipeline
    $display("exit with beats in flight");
    for (int offered = 1; offered <= 8; offered++) begin
      run_exit(X32, 1'b0, 5, -1, offered % 2 == 0 ? 0 : 4, offered);
      run_exit(X32, 1'b1, 12, 25, offered % 3, offered);
      run_exit(X16_LOW, 1'b0, 4, 9, offered % 2 == 0 ? 0 : 6, offered);
      run_exit(X16_HIGH, 1'b1, 14, -1, offered % 2 == 0 ? 1 : 0, offered);
      run_exit(X16_LOW, 1'b1, -1, -1, 0, offered);
    end
    $display("exit with beats in flight: %0d exits, %0d between the words of an x16 beat, %0d words sent with tx_lane_en at 0",
             exits, exits_between_words, words_without_enables);
    if (exits_between_words == 0) begin
      fail("no exit fell between the words of an x16 beat");
    end
    mode = 2'(IDLE);
    clk_idle = 8'd4;
    wait_cycles(8);

    // Patterns go through the repair shift
    $display("pattern through repair, lane 5 failed");
    configure(X32, 1'b0, 5, -1);
    wait_cycles(3);
    mode = 2'(PATTERN);
    reseed = 1'b1;
    tick();
    reseed = 1'b0;
    wait_cycles(24);
    mode = 2'(IDLE);
    wait_cycles(8);
    configure(X16_LOW, 1'b0, 4, 9);
    wait_cycles(3);
    mode = 2'(PATTERN);
    reseed = 1'b1;
    tick();
    reseed = 1'b0;
    wait_cycles(16);
    mode = 2'(IDLE);
    wait_cycles(8);

    $display("pattern");
    configure(X32, 1'b1, 5, 30);
    wait_cycles(3);
    mode = 2'(PATTERN);
    reseed = 1'b1;
    tick();
    reseed = 1'b0;
    wait_cycles(30);
    reseed = 1'b1;
    tick();
    reseed = 1'b0;
    wait_cycles(20);

    // Width does not change a pattern, so it can change in mid-pattern
    configure(X16_HIGH, 1'b1, 5, 30);
    wait_cycles(20);
    mode = 2'(IDLE);
    wait_cycles(8);

    $display("lane ID");
    mode = 2'(LANEID);
    wait_cycles(20);
    mode = 2'(IDLE);
    wait_cycles(8);

    // A short pattern still ends on a group of eight words
    $display("pattern group");
    configure(X32, 1'b0, -1, -1);
    wait_cycles(3);
    stamp = words_checked;
    mode = 2'(PATTERN);
    reseed = 1'b1;
    tick();
    reseed = 1'b0;
    wait_cycles(5);
    mode = 2'(IDLE);
    wait_cycles(14);
    if (words_checked - stamp != 8) begin
      fail($sformatf("%0d pattern words for a group of 8", words_checked - stamp));
    end

    // Reset after x16 traffic, with every gate closed, then x32 from the reset seeds
    $display("reset while idle");
    run_data("x16 high before reset", X16_HIGH, 1'b0, -1, -1, 8);
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    configure(X32, 1'b0, -1, -1);
    mode = 2'(DATA);
    accept = 1'b1;
    stamp = words_checked;
    send_beats(4, 0);
    accept = 1'b0;
    while (!empty) begin
      tick();
    end
    wait_cycles(3);
    if (words_checked - stamp != 4) begin
      fail($sformatf("%0d words after reset for 4 beats", words_checked - stamp));
    end

    // Reset in mid-traffic, then a beat in the first ready cycle
    $display("pl_trdy in reset");
    configure(X32, 1'b0, -1, -1);
    mode = 2'(DATA);
    reseed = 1'b1;
    accept = 1'b1;
    tick();
    reseed = 1'b0;
    send_beats(5, 0);
    lp_valid = 1'b1;
    lp_irdy = 1'b1;
    lp_data = random_beat();
    rst_n = 1'b0;
    #0.1;
    if (pl_trdy !== 1'b0) begin
      fail("pl_trdy set in the cycle reset asserts");
    end
    wait_cycles(3);
    rst_n = 1'b1;
    stamp = words_checked;
    send_beats(4, 0);
    accept = 1'b0;
    while (!empty) begin
      tick();
    end
    wait_cycles(3);
    if (words_checked - stamp != 4) begin
      fail($sformatf("%0d words after reset for 4 beats", words_checked - stamp));
    end

    if (words_checked < 500) begin
      fail($sformatf("only %0d words checked", words_checked));
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors, %0d words checked in %0d cycles", errors, words_checked, cycle);
      $fatal(1);
    end
    $display("PASS: %0d words checked in %0d cycles", words_checked, cycle);
    $finish;
  end

endmodule
