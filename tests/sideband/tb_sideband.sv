// Sideband testbench, two dies back to back

`timescale 1ps / 1ps

module tb_sideband;

  import lphy_pkg::*;

  // Run one sideband clock for both dies
  logic clk_sb = 1'b0;

  always #2500 clk_sb = ~clk_sb;

  logic rst_sb_a = 1'b0;
  logic rst_sb_b = 1'b0;
  logic rst_core_a = 1'b0;
  logic rst_core_b = 1'b0;

  // Wires between the dies, with fault injection toward B
  logic a_tx_data;
  logic a_tx_valid;
  logic b_tx_data;
  logic b_tx_valid;
  logic inject = 1'b0;
  logic inject_data = 1'b0;
  logic inject_valid = 1'b0;
  logic flip = 1'b0;

  sb_side #(.CORE_HALF_PS(500)) a (
    .clk_sb(clk_sb),
    .rst_sb_pin(rst_sb_a),
    .rst_core_pin(rst_core_a),
    .sb_tx_data(a_tx_data),
    .sb_tx_valid(a_tx_valid),
    .sb_rx_data(b_tx_data),
    .sb_rx_valid(b_tx_valid)
  );

  sb_side #(.CORE_HALF_PS(517)) b (
    .clk_sb(clk_sb),
    .rst_sb_pin(rst_sb_b),
    .rst_core_pin(rst_core_b),
    .sb_tx_data(b_tx_data),
    .sb_tx_valid(b_tx_valid),
    .sb_rx_data(inject ? inject_data : a_tx_data ^ flip),
    .sb_rx_valid(inject ? inject_valid : a_tx_valid)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t ns: %s", $time / 1000, text);
  endtask

  // Check the framing on both wires: runs of 64, gaps of at least 32
  int run [2];
  int gap [2];
  int packets [2];
  int gap_histogram [2][3];

  for (genvar d = 0; d < 2; d++) begin : g_monitor
    logic valid;
    logic data;
    logic in_reset;

    assign valid = (d == 0) ? a_tx_valid : b_tx_valid;
    assign data = (d == 0) ? a_tx_data : b_tx_data;
    assign in_reset = (d == 0) ? !rst_sb_a : !rst_sb_b;

    initial begin
      run[d] = 0;
      gap[d] = 1000;
      packets[d] = 0;
    end

    // A packet cut by a reset of its own die is not counted
    always @(negedge clk_sb) begin
      if (in_reset) begin
        run[d] = 0;
      end else if (valid) begin
        if (run[d] == 0) begin
          if (gap[d] < 32) begin
            fail($sformatf("die %0d gap of %0d cycles", d, gap[d]));
          end
          gap_histogram[d][(gap[d] == 32) ? 0 : 1]++;
        end
        run[d]++;
        gap[d] = 0;
      end else begin
        if (data) begin
          fail($sformatf("die %0d data high without valid", d));
        end
        if (run[d] != 0) begin
          if (run[d] != 64) begin
            fail($sformatf("die %0d valid run of %0d cycles", d, run[d]));
          end
          packets[d]++;
        end
        run[d] = 0;
        gap[d]++;
      end
    end
  end

  // Build a header
  function automatic logic [63:0] header(input logic [7:0] code, input logic [7:0] sub, input logic [15:0] info, input logic dp, input logic dl, input logic [7:0] tag, input logic remote);
    logic [63:0] h;
    h = '0;
    h[SB_CODE_LSB+:8] = code;
    h[SB_SUB_LSB+:8] = sub;
    h[SB_INFO_LSB+:16] = info;
    h[SB_DP_BIT] = dp;
    h[SB_DL_BIT] = dl;
    h[SB_TAG_LSB+:8] = tag;
    h[SB_REMOTE_BIT] = remote;
    return h;
  endfunction

  function automatic logic [63:0] padded(input logic [63:0] h, input logic [63:0] data);
    return h[SB_DP_BIT] ? (h[SB_DL_BIT] ? data : {32'd0, data[31:0]}) : 64'd0;
  endfunction

  task automatic wait_core_a(input int cycles);
    repeat (cycles) @(negedge a.clk_core);
  endtask

  task automatic wait_sb(input int cycles);
    repeat (cycles) @(negedge clk_sb);
  endtask

  task automatic wait_up(input string what);
    int limit;
    limit = 0;
    while (!(a.up() && b.up())) begin
      wait_sb(1);
      limit++;
      if (limit == 20000) begin
        fail($sformatf("no initialization after %s", what));
        return;
      end
    end
    $display("  both dies initialized at %0t ns", $time / 1000);
  endtask

  // Wait until the dies have delivered a number of messages
  task automatic wait_count(input string what, ref logic [127:0] seen [$], input int count);
    int limit;
    limit = 0;
    while (seen.size() < count) begin
      wait_sb(1);
      limit++;
      if (limit == 60000) begin
        fail($sformatf("%s: %0d of %0d messages", what, seen.size(), count));
        return;
      end
    end
  endtask

  // Adapter access and its completion
  task automatic access(input int die, input logic [7:0] code, input logic [15:0] address, input logic [31:0] data, input logic remote, input logic [7:0] tag, output logic [63:0] completion, output logic [31:0] result);
    logic [127:0] message;
    logic [63:0] h;
    h = header(code, 8'h00, address, code == SB_CFG_WR, 1'b0, tag, remote);
    if (die == 0) begin
      a.send_cfg(h, {32'd0, data});
      wait_count("completion", a.cfg_seen, 1);
      message = a.cfg_seen.pop_front();
    end else begin
      b.send_cfg(h, {32'd0, data});
      wait_count("completion", b.cfg_seen, 1);
      message = b.cfg_seen.pop_front();
    end
    completion = message[63:0];
    result = message[95:64];
    if (completion[SB_CODE_LSB+:8] != SB_CFG_CPL || completion[SB_TAG_LSB+:8] != tag || completion[SB_REMOTE_BIT] != remote) begin
      fail($sformatf("completion header %h for tag %h", completion, tag));
    end
  endtask

  task automatic expect_read(input int die, input logic [15:0] address, input logic remote, input logic [31:0] value, input logic error);
    logic [63:0] completion;
    logic [31:0] result;
    access(die, SB_CFG_RD, address, 32'd0, remote, address[9:2], completion, result);
    if (result !== value || completion[SB_INFO_LSB] !== error || !completion[SB_DP_BIT]) begin
      fail($sformatf("die %0d read %h remote %0d gave %h error %0d, expected %h error %0d", die, address, remote, result, completion[SB_INFO_LSB], value, error));
    end
  endtask

  task automatic expect_write(input int die, input logic [15:0] address, input logic remote, input logic [31:0] value, input logic error);
    logic [63:0] completion;
    logic [31:0] result;
    access(die, SB_CFG_WR, address, value, remote, 8'h5A, completion, result);
    if (completion[SB_INFO_LSB] !== error || completion[SB_DP_BIT]) begin
      fail($sformatf("die %0d write %h completion %h", die, address, completion));
    end
  endtask

  // Read the send credits of a die by ring
  function automatic int credits(input int die, input int ring);
    if (die == 0) begin
      case (ring)
        SB_RING_TRAIN: return int'(a.u_sideband.u_credits.g_ring[SB_RING_TRAIN].send_q);
        SB_RING_COMPLETION: return int'(a.u_sideband.u_credits.g_ring[SB_RING_COMPLETION].send_q);
        default: return int'(a.u_sideband.u_credits.g_ring[SB_RING_REQUEST].send_q);
      endcase
    end
    case (ring)
      SB_RING_TRAIN: return int'(b.u_sideband.u_credits.g_ring[SB_RING_TRAIN].send_q);
      SB_RING_COMPLETION: return int'(b.u_sideband.u_credits.g_ring[SB_RING_COMPLETION].send_q);
      default: return int'(b.u_sideband.u_credits.g_ring[SB_RING_REQUEST].send_q);
    endcase
  endfunction

  function automatic bit loaded(input int die);
    return credits(die, SB_RING_TRAIN) == SB_TRAIN_CREDITS
      && credits(die, SB_RING_COMPLETION) == SB_COMPLETION_CREDITS
      && credits(die, SB_RING_REQUEST) == SB_REQUEST_CREDITS;
  endfunction

  // Compare delivered messages with what was sent
  task automatic expect_messages(input string what, ref logic [127:0] seen [$], ref logic [127:0] sent [$]);
    wait_count(what, seen, sent.size());
    foreach (sent[i]) begin
      if (i < seen.size() && seen[i] !== sent[i]) begin
        fail($sformatf("%s message %0d is %h, expected %h", what, i, seen[i], sent[i]));
      end
    end
    if (seen.size() != sent.size()) begin
      fail($sformatf("%s: %0d messages, expected %0d", what, seen.size(), sent.size()));
    end
    seen.delete();
    sent.delete();
  endtask

  logic [127:0] sent [$];
  logic [63:0] h;
  logic [63:0] d;
  int minimum_credits;
  int start_time;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_sideband.fst");
      $dumpvars(0, tb_sideband);
    end
    if ($test$plusargs("corrupt")) begin
      $display("Corrupting one bit on the wire toward die B");
    end

    // Power up
    $display("Reset");
    wait_sb(4);
    rst_sb_a = 1'b1;
    rst_sb_b = 1'b1;
    rst_core_a = 1'b1;
    rst_core_b = 1'b1;
    start_time = $time;
    wait_up("power-up");
    if ($time - start_time < 1024 * 5000) begin
      fail("initialization ended before the 1024-cycle quiet time");
    end
    if (a.crd_pulses != 4 || b.crd_pulses != 4) begin
      fail($sformatf("pl_cfg_crd pulses after reset: %0d and %0d", a.crd_pulses, b.crd_pulses));
    end
    if (!loaded(0) || !loaded(1)) begin
      fail("send credits are not loaded after initialization");
    end

    // Send training messages both ways
    $display("Training messages");
    for (int i = 0; i < 6; i++) begin
      h = header((i % 2) ? SB_TRAIN_RSP : SB_TRAIN_REQ, 8'(i), 16'(16'h1000 + i), i % 3 != 0, i % 3 == 2, 8'(i), 1'b0);
      d = {32'hDEAD_0000 + 32'(i), 32'hBEEF_0000 + 32'(i)};
      if (i == 4 && $test$plusargs("corrupt")) begin
        fork
          begin
            // Flip a header bit of the next queued message
            @(posedge a.u_sideband.u_serializer.queue_pop);
            wait_sb(20);
            flip = 1'b1;
            wait_sb(1);
            flip = 1'b0;
          end
        join_none
      end
      a.send_train(h, d);
      sent.push_back({padded(h, d), h});
    end
    expect_messages("training A to B", b.train_seen, sent);
    for (int i = 0; i < 3; i++) begin
      h = header(SB_TRAIN_REQ, 8'h20, 16'(i), 1'b1, 1'b1, 8'(i), 1'b0);
      d = {32'h0123_4567, 32'(i)};
      b.send_train(h, d);
      sent.push_back({d, h});
    end
    expect_messages("training B to A", a.train_seen, sent);

    // Access the local registers
    $display("Local register access");
    a.gaps = 1'b1;
    expect_read(0, 16'h0000, 1'b0, 32'h4C50_4859, 1'b0);
    expect_write(0, 16'h0024, 1'b0, 32'h1234_5678, 1'b0);
    expect_read(0, 16'h0024, 1'b0, 32'h1234_5678, 1'b0);
    expect_read(0, 16'h0014, 1'b0, 32'd8_000_000, 1'b0);
    expect_read(0, 16'h0008, 1'b0, 32'h0000_0257, 1'b0);
    expect_read(0, 16'h000C, 1'b0, 32'h0000_0085, 1'b0);
    expect_read(0, 16'h0010, 1'b0, 32'h0000_9E00, 1'b0);
    expect_read(0, 16'h0028, 1'b0, 32'd0, 1'b1);
    expect_read(0, 16'h0026, 1'b0, 32'd0, 1'b1);
    expect_write(0, 16'h0000, 1'b0, 32'hFFFF_FFFF, 1'b0);
    expect_write(0, 16'h0030, 1'b0, 32'hFFFF_FFFF, 1'b1);
    a.gaps = 1'b0;

    // Access the partner's registers
    $display("Remote register access");
    expect_write(0, 16'h0024, 1'b1, 32'hCAFE_F00D, 1'b0);
    expect_read(0, 16'h0024, 1'b1, 32'hCAFE_F00D, 1'b0);
    expect_read(0, 16'h0024, 1'b0, 32'h1234_5678, 1'b0);
    expect_read(1, 16'h0024, 1'b0, 32'hCAFE_F00D, 1'b0);
    expect_read(1, 16'h0024, 1'b1, 32'h1234_5678, 1'b0);
    expect_read(1, 16'h0044, 1'b1, 32'd0, 1'b0);
    expect_read(1, 16'h0064, 1'b1, 32'd0, 1'b1);

    // Credits: B withholds pl_cfg credits so that its receive queue fills
    $display("Credits with the receive queue full");
    b.hold = 1'b1;
    minimum_credits = SB_REQUEST_CREDITS;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          h = header(SB_ADAPTER, 8'h77, 16'(i), 1'b1, i % 2 == 1, 8'(i), 1'b0);
          d = {32'h5555_0000 + 32'(i), 32'hAAAA_0000 + 32'(i)};
          a.send_cfg(h, d);
          sent.push_back({padded(h, d), h});
        end
      end
      begin
        repeat (50000) begin
          wait_sb(1);
          if (credits(0, SB_RING_REQUEST) < minimum_credits) begin
            minimum_credits = credits(0, SB_RING_REQUEST);
          end
        end
      end
    join_any
    while (credits(0, SB_RING_REQUEST) != 0 && minimum_credits != 0) begin
      wait_sb(1);
    end
    wait_sb(3000);
    $display("  A request credits %0d, B delivered %0d, A request ring %0s", credits(0, SB_RING_REQUEST), b.cfg_seen.size(), a.u_sideband.u_tx_queue.pending[SB_RING_REQUEST] ? "not empty" : "empty");
    if (credits(0, SB_RING_REQUEST) != 0) begin
      fail("sender credits did not run out");
    end
    if (!a.u_sideband.u_tx_queue.pending[SB_RING_REQUEST]) begin
      fail("transmit queue did not hold back the excess");
    end
    if (b.cfg_seen.size() != 4) begin
      fail("die B delivered without credits");
    end
    b.hold = 1'b0;
    expect_messages("adapter A to B", b.cfg_seen, sent);
    wait_sb(2000);
    if (credits(0, SB_RING_REQUEST) != SB_REQUEST_CREDITS) begin
      fail($sformatf("A request credits %0d after the queue drained", credits(0, SB_RING_REQUEST)));
    end
    if (a.link_errors != 0 || b.link_errors != 0) begin
      fail("link error during normal traffic");
    end

    // Inject framing faults toward B
    $display("Framing faults");
    wait_sb(400);
    inject = 1'b1;
    inject_valid = 1'b1;
    wait_sb(10);
    inject_valid = 1'b0;
    wait_sb(100);
    h = header(SB_ADAPTER, 8'h00, 16'h0000, 1'b1, 1'b0, 8'h00, 1'b0);
    for (int i = 0; i < 64; i++) begin
      inject_valid = 1'b1;
      inject_data = h[i];
      wait_sb(1);
    end
    inject_valid = 1'b0;
    inject_data = 1'b0;
    wait_sb(200);
    inject = 1'b0;
    wait_sb(100);
    if (b.link_errors != 2) begin
      fail($sformatf("B reported %0d link errors, expected 2", b.link_errors));
    end
    if (b.cfg_seen.size() != 0) begin
      fail("a broken message was delivered");
    end
    expect_read(1, 16'h0020, 1'b0, 32'h0000_0004, 1'b0);
    expect_write(1, 16'h0020, 1'b0, 32'h0000_0004, 1'b0);
    expect_read(1, 16'h0020, 1'b0, 32'h0000_0000, 1'b0);
    expect_read(0, 16'h0024, 1'b1, 32'hCAFE_F00D, 1'b0);

    // Reset the sideband of B alone in mid-traffic
    $display("Sideband reset of die B");
    fork
      begin
        for (int i = 0; i < 10; i++) begin
          h = header(SB_ADAPTER, 8'h11, 16'(i), 1'b0, 1'b0, 8'(i), 1'b0);
          a.send_cfg(h, 64'd0);
        end
      end
      begin
        wait_sb(700);
        @(posedge a_tx_valid);
        wait_sb(10);
        rst_sb_b = 1'b0;
        wait_sb(3);
        rst_sb_b = 1'b1;
      end
    join
    wait_sb(500);
    wait_up("sideband reset");

    // The rest of the packet cut by the reset is no framing error
    if (b.link_errors != 2) begin
      fail($sformatf("B reported %0d link errors after its sideband reset, expected 2", b.link_errors));
    end
    wait_sb(3000);
    b.cfg_seen.delete();
    if (!loaded(0) || !loaded(1)) begin
      fail($sformatf("request credits after restart %0d and %0d", credits(0, SB_RING_REQUEST), credits(1, SB_RING_REQUEST)));
    end
    for (int i = 0; i < 3; i++) begin
      h = header(SB_ADAPTER, 8'h22, 16'(i), 1'b1, 1'b0, 8'(i), 1'b0);
      d = {32'd0, 32'h7777_0000 + 32'(i)};
      a.send_cfg(h, d);
      sent.push_back({d, h});
    end
    expect_messages("adapter after restart", b.cfg_seen, sent);

    // Reset the core of A alone
    $display("Core reset of die A");
    a.crd_pulses = 0;
    rst_core_a = 1'b0;
    wait_core_a(3);
    rst_core_a = 1'b1;
    wait_sb(500);
    wait_up("core reset");
    if (a.crd_pulses != 4) begin
      fail($sformatf("%0d pl_cfg_crd pulses after core reset", a.crd_pulses));
    end
    expect_read(0, 16'h0024, 1'b0, 32'd0, 1'b0);
    expect_read(0, 16'h0024, 1'b1, 32'hCAFE_F00D, 1'b0);
    expect_read(1, 16'h0024, 1'b1, 32'd0, 1'b0);
    for (int i = 0; i < 2; i++) begin
      h = header(SB_TRAIN_RSP, 8'h33, 16'(i), 1'b0, 1'b0, 8'(i), 1'b0);
      b.send_train(h, 64'd0);
      sent.push_back({64'd0, h});
    end
    expect_messages("training after core reset", a.train_seen, sent);

    // Report the result
    $display("Packets sent: A %0d, B %0d; gaps of exactly 32 cycles: A %0d, B %0d", packets[0], packets[1], gap_histogram[0][0], gap_histogram[1][0]);
    $display("Lowest A credit count %0d; initializations A %0d, B %0d", minimum_credits, a.link_ups, b.link_ups);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
