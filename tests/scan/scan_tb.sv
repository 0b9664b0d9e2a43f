// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_SHIFTS = 8192;

  logic clk_core = 0;
  logic clk_rx = 0;
  logic clk_sb = 0;
  wire [15:0] scan_in;
  wire [15:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  string clock_name [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  int shifts;
  int mismatches [CHAINS];
  int checked [CHAINS];

  lphy_top_gates dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .clk_sb(clk_sb),
    .rst_core_n(1'b1),
    .rst_rx_n(1'b1),
    .rst_sb_n(1'b1),
    .lp_irdy(1'b0),
    .lp_valid(1'b0),
    .lp_data(512'b0),
    .pl_trdy(),
    .pl_valid(),
    .pl_data(),
    .lp_state_req(4'b0),
    .pl_state_sts(),
    .lp_linkerror(1'b0),
    .pl_inband_pres(),
    .pl_error(),
    .pl_cerror(),
    .pl_nferror(),
    .pl_trainerror(),
    .pl_phyinrecenter(),
    .pl_stallreq(),
    .lp_stallack(1'b0),
    .pl_speedmode(),
    .pl_lnk_cfg(),
    .pl_clk_req(),
    .lp_clk_ack(1'b0),
    .lp_wake_req(1'b0),
    .pl_wake_ack(),
    .lp_cfg(32'b0),
    .lp_cfg_vld(1'b0),
    .lp_cfg_crd(1'b0),
    .pl_cfg(),
    .pl_cfg_vld(),
    .pl_cfg_crd(),
    .tx_data(),
    .tx_valid(),
    .tx_rvalid(),
    .tx_track(),
    .tx_clk_en(),
    .tx_lane_en(),
    .rx_data(544'b0),
    .rx_valid(16'b0),
    .rx_rvalid(16'b0),
    .sb_tx_data(),
    .sb_tx_valid(),
    .sb_rx_data(1'b0),
    .sb_rx_valid(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the chains that the trace found
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])
          || !$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name[chain])) begin
        $display("scan: FAIL no plusargs for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = longest + PATTERN_BITS;
    if (shifts > MAX_SHIFTS) begin
      $display("scan: FAIL %0d shifts exceed %0d", shifts, MAX_SHIFTS);
      $finish;
    end
  end

  // Build each chain's pattern: a walking one, a walking zero, alternating bits, then
  // bits of the chain's own LFSR, so that two swapped chains of equal length differ
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int bit_index = 0; bit_index < MAX_SHIFTS; bit_index++) begin
        if (bit_index < 16) pattern[chain][bit_index] = (bit_index == 0);
        else if (bit_index < 32) pattern[chain][bit_index] = (bit_index != 16);
        else if (bit_index < 48) pattern[chain][bit_index] = bit_index[0];
        else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Run each clock at its shift period, each starting at its own phase
  function automatic real half_period(input string name);
    int period_ps;
    if (!$value$plusargs({"period_ps_", name, "=%d"}, period_ps)) begin
      $display("scan: FAIL no shift period for %s", name);
      $finish;
    end
    $display("scan: %s at %0d ps", name, period_ps);
    return period_ps / 2000.0;
  endfunction

  initial begin
    real half;
    half = half_period("clk_core");
    forever #(half) clk_core = !clk_core;
  end

  initial begin
    real half;
    half = half_period("clk_rx");
    #(half / 2);
    forever #(half) clk_rx = !clk_rx;
  end

  initial begin
    real half;
    half = half_period("clk_sb");
    #(half * 1.2);
    forever #(half) clk_sb = !clk_sb;
  end

  // Compare each chain's output with its pattern delayed by the chain length, then
  // give the next bit to drive, both at the falling edge of the chain's clock
  function automatic logic [15:0] shift_step(input string name, input int count);
    logic [15:0] drive;
    logic expected;
    drive = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_name[chain] != name) continue;
      if (count >= length[chain]) begin
        expected = pattern[chain][count - length[chain]] ^ invert[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan: chain %0d shift %0d: scan_out %b, expected %b", chain, count, scan_out[chain], expected);
          end
        end
      end
      drive[chain] = pattern[chain][count];
    end
    return drive;
  endfunction

  logic [15:0] core_in = '0;
  logic [15:0] rx_in = '0;
  logic [15:0] sb_in = '0;
  int core_count = 0;
  int rx_count = 0;
  int sb_count = 0;
  logic started = 0;

  assign scan_in = core_in | rx_in | sb_in;

  // Shift every domain
  always @(negedge clk_core) begin
    if (started && core_count < shifts) begin
      core_in = shift_step("clk_core", core_count);
      core_count++;
    end
  end

  always @(negedge clk_rx) begin
    if (started && rx_count < shifts) begin
      rx_in = shift_step("clk_rx", rx_count);
      rx_count++;
    end
  end

  always @(negedge clk_sb) begin
    if (started && sb_count < shifts) begin
      sb_in = shift_step("clk_sb", sb_count);
      sb_count++;
    end
  end

  // Start after the settings are read, and report once every domain is through
  initial begin
    int failed;
    string polarity;
    string verdict;
    #1;
    $display("scan: shifting %0d bits with scan_en and test_mode at 1", shifts);
    started = 1;
    wait (core_count == shifts && rx_count == shifts && sb_count == shifts);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = invert[chain] ? "inverted" : "true";
      verdict = (mismatches[chain] == 0 && checked[chain] >= PATTERN_BITS) ? "PASS" : "FAIL";
      $display("scan: chain %0d on %s, %0d flops, output %s, %0d bits compared, %0d wrong: %s",
               chain, clock_name[chain], length[chain], polarity, checked[chain], mismatches[chain], verdict);
      if (verdict != "PASS") failed++;
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
