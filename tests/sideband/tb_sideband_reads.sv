// Sideband testbench, partner reads from both adapters

`timescale 1ps / 1ps

module tb_sideband_reads;

  import lphy_pkg::*;

  localparam int READS = 100;
  localparam longint HOLD_PS = 100_000_000;
  localparam longint DELIVERY_PS = 10_000_000;
  localparam longint DRAIN_PS = 400_000_000;

  logic clk_sb = 1'b0;

  always #2500 clk_sb = ~clk_sb;

  logic rst_sb = 1'b0;
  logic rst_core = 1'b0;
  logic a_tx_data;
  logic a_tx_valid;
  logic b_tx_data;
  logic b_tx_valid;

  // Die A is the design, die B the partner model
  sb_side #(.CORE_HALF_PS(500)) a (
    .clk_sb(clk_sb),
    .rst_sb_pin(rst_sb),
    .rst_core_pin(rst_core),
    .sb_tx_data(a_tx_data),
    .sb_tx_valid(a_tx_valid),
    .sb_rx_data(b_tx_data),
    .sb_rx_valid(b_tx_valid)
  );

  sb_partner b (
    .clk_sb(clk_sb),
    .reset(!rst_sb),
    .sb_out_data(b_tx_data),
    .sb_out_valid(b_tx_valid),
    .sb_in_data(a_tx_data),
    .sb_in_valid(a_tx_valid)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t ns: %s", $time / 1000, text);
  endtask

  task automatic wait_sb(input int cycles);
    repeat (cycles) @(negedge clk_sb);
  endtask

  function automatic logic [63:0] header(input logic [7:0] code, input logic [7:0] sub, input logic dp, input logic [7:0] tag, input logic remote);
    logic [63:0] h;
    h = '0;
    h[SB_CODE_LSB+:8] = code;
    h[SB_SUB_LSB+:8] = sub;
    h[SB_DP_BIT] = dp;
    h[SB_DL_BIT] = dp;
    h[SB_TAG_LSB+:8] = tag;
    h[SB_REMOTE_BIT] = remote;
    return h;
  endfunction

  // Wait for a condition up to a limit, and report how long it took
  task automatic wait_for(input string what, input longint limit_ps, ref int count, input int target, output longint took_ps);
    longint start;
    start = $time;
    while (count < target && $time - start < limit_ps) begin
      wait_sb(1);
    end
    took_ps = $time - start;
    if (count < target) begin
      fail($sformatf("%s: %0d of %0d after %0d us", what, count, target, limit_ps / 1_000_000));
    end else begin
      $display("  %s after %0.1f us", what, took_ps / 1.0e6);
    end
  endtask

  int a_train;
  int a_adapter;
  int b_train;
  int b_adapter;

  always @(negedge clk_sb) begin
    a_train = a.train_seen.size();
    a_adapter = a.cfg_seen.size();
    b_train = b.train_seen.size();
    b_adapter = b.adapter_seen.size();
  end

  longint hold_start;
  longint took;
  logic [63:0] h;
  logic [127:0] m;

  initial begin
    // Die A's adapter gives no pl_cfg credit until it is told to
    a.hold = 1'b1;

    $display("Reset");
    wait_sb(4);
    rst_sb = 1'b1;
    rst_core = 1'b1;
    while (!(a.up() && b.up())) begin
      wait_sb(1);
      if ($time > 50_000_000) begin
        $fatal(1, "FAIL: no initialization");
      end
    end
    $display("  both dies initialized at %0t ns", $time / 1000);

    // Block A's receive path with an adapter message, then read from both sides
    $display("Partner reads both ways while A's adapter withholds credits");
    hold_start = $time;
    b.send_adapter(header(SB_ADAPTER, 8'h66, 1'b1, 8'hEE, 1'b0), 64'h0123_4567_89AB_CDEF);
    b.reads_to_send = READS;
    fork
      begin
        for (int i = 0; i < READS; i++) begin
          a.send_cfg(header(SB_CFG_RD, 8'h00, 1'b0, 8'(i), 1'b1), 64'd0);
        end
      end
    join_none

    // Let the queues fill, then the partner's training sends a request
    wait_sb(12000);
    $display("  partner transmit %0d/%0d/%0d, receive %0d/%0d/%0d, credits %0d/%0d/%0d",
             b.transmit_count[0], b.transmit_count[1], b.transmit_count[2],
             b.receive_count[0], b.receive_count[1], b.receive_count[2],
             b.send_credits[0], b.send_credits[1], b.send_credits[2]);
    if (b.transmit_count[SB_RING_REQUEST] != SB_REQUEST_CREDITS || b.send_credits[SB_RING_REQUEST] != 0 || b.send_credits[SB_RING_COMPLETION] != 0) begin
      fail("the reads did not fill the partner's request ring and use up its credits");
    end
    b.send_train(header(SB_TRAIN_REQ, 8'h0B, 1'b0, 8'h01, 1'b0), 64'd0);
    wait_for("training request reached A", DELIVERY_PS, a_train, 1, took);
    if (a_train == 1) begin
      m = a.train_seen.pop_front();
      if (m[SB_CODE_LSB+:8] != SB_TRAIN_REQ || m[SB_SUB_LSB+:8] != 8'h0B) begin
        fail($sformatf("training received %h", m[63:0]));
      end
      a.send_train(header(SB_TRAIN_RSP, 8'h0B, 1'b0, 8'h01, 1'b0), 64'd0);
      wait_for("training response reached the partner", DELIVERY_PS, b_train, 1, took);
    end

    // A's adapter resumes, and every read must complete
    while ($time - hold_start < HOLD_PS) begin
      wait_sb(1);
    end
    $display("Adapter of A returns credits at %0t ns", $time / 1000);
    a.hold = 1'b0;
    wait_for("completions for A", DRAIN_PS, a_adapter, READS + 1, took);
    wait_for("completions for the partner", DRAIN_PS, b_adapter, READS, took);

    // Check the messages delivered
    if (a.cfg_seen.size() > 0) begin
      m = a.cfg_seen.pop_front();
      if (m[SB_CODE_LSB+:8] != SB_ADAPTER || m[127:64] != 64'h0123_4567_89AB_CDEF) begin
        fail($sformatf("first pl_cfg message %h", m));
      end
    end
    foreach (a.cfg_seen[i]) begin
      m = a.cfg_seen[i];
      if (m[SB_CODE_LSB+:8] != SB_CFG_CPL || m[SB_TAG_LSB+:8] != 8'(i) || m[95:64] != 32'hB000_0000) begin
        fail($sformatf("completion %0d for A is %h", i, m));
      end
    end
    foreach (b.adapter_seen[i]) begin
      h = b.adapter_seen[i].header;
      if (h[SB_CODE_LSB+:8] != SB_CFG_CPL || h[SB_TAG_LSB+:8] != 8'(i) || b.adapter_seen[i].data[31:0] != 32'h4C50_4859) begin
        fail($sformatf("completion %0d for the partner is %h %h", i, h, b.adapter_seen[i].data));
      end
    end
    if (a.link_errors != 0) begin
      fail($sformatf("A reported %0d link errors", a.link_errors));
    end

    $display("Reads completed: A %0d, partner %0d; partner model errors %0d", a_adapter - 1, b_adapter, b.errors);
    errors += b.errors;
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
