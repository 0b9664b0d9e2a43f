// Hornero-LPHY testbench

module lphy_tb;

  import lphy_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Run settings
  string test_name = "workload";
  real core_period = 1.0;
  real partner_period = 1.0;
  real partner_phase = 0.5;
  real sideband_period = 5.0;
  int rx_ppm = 0;
  int seed = 1;
  bit settings_ready = 0;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_rx = 0;
  logic clk_sb = 0;
  logic partner_clk = 0;
  logic rst_core_n = 0;
  logic rst_rx_n = 0;
  logic rst_sb_n = 0;
  bit forward_stop = 0;
  longint rx_edges = 0;

  // RDI
  logic lp_irdy;
  logic lp_valid;
  logic [511:0] lp_data;
  logic pl_trdy;
  logic pl_valid;
  logic [511:0] pl_data;
  logic [3:0] lp_state_req;
  logic [3:0] pl_state_sts;
  logic lp_linkerror;
  logic pl_inband_pres;
  logic pl_error;
  logic pl_cerror;
  logic pl_nferror;
  logic pl_trainerror;
  logic pl_phyinrecenter;
  logic pl_stallreq;
  logic lp_stallack;
  logic [2:0] pl_speedmode;
  logic [2:0] pl_lnk_cfg;
  logic pl_clk_req;
  logic lp_clk_ack;
  logic lp_wake_req;
  logic pl_wake_ack;
  logic [31:0] lp_cfg;
  logic lp_cfg_vld;
  logic lp_cfg_crd;
  logic [31:0] pl_cfg;
  logic pl_cfg_vld;
  logic pl_cfg_crd;
  logic pl_cfg_rdy;

  // Lanes at the DUT
  logic [543:0] tx_data;
  logic [15:0] tx_valid;
  logic [15:0] tx_rvalid;
  logic [15:0] tx_track;
  logic tx_clk_en;
  logic [33:0] tx_lane_en;
  logic [543:0] rx_data;
  logic [15:0] rx_valid;
  logic [15:0] rx_rvalid;

  // Lanes at the partner
  logic [543:0] partner_tx_data;
  logic [15:0] partner_tx_valid;
  logic [15:0] partner_tx_rvalid;
  logic [15:0] partner_tx_track;
  logic partner_tx_clk_en;
  logic [33:0] partner_tx_lane_en;
  logic [543:0] partner_rx_data;
  logic [15:0] partner_rx_valid;
  logic [15:0] partner_rx_rvalid;
  logic [15:0] partner_rx_track;
  logic partner_rx_clk_en;
  logic [33:0] partner_rx_lane_en;

  // Sideband
  logic sb_tx_data;
  logic sb_tx_valid;
  logic sb_rx_data;
  logic sb_rx_valid;

  // Scan, held off
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Package faults
  bit package_reversed = 0;
  bit rx_valid_broken = 0;
  logic [15:0] rx_valid_fault = '0;
  logic [15:0] rx_valid_flip = '0;
  logic [33:0] fail_outbound = '0;
  logic [33:0] fail_inbound = '0;
  logic [33:0] fail_stuck = '0;
  logic [33:0] pattern_outbound = '0;
  logic [33:0] pattern_inbound = '0;

  // Read the plusargs
  initial begin
    real period_plusarg;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("period_ns=%f", period_plusarg)) core_period = period_plusarg;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rx_ppm=%d", rx_ppm));
    partner_period = core_period * (1.0 + rx_ppm / 1.0e6);
    partner_phase = core_period / 2.0;
    void'($urandom(seed));
    $display("run %s: clk_core %0.4f ns, partner clock %0.4f ns, clk_sb %0.1f ns, seed %0d",
             test_name, core_period, partner_period, sideband_period, seed);
    settings_ready = 1;
  end

  // Generate the core and sideband clocks
  initial begin
    wait (settings_ready);
    forever begin
      #(core_period / 2.0) clk_core = 1;
      #(core_period / 2.0) clk_core = 0;
    end
  end

  initial begin
    wait (settings_ready);
    #(sideband_period / 4.0);
    forever begin
      #(sideband_period / 2.0) clk_sb = 1;
      #(sideband_period / 2.0) clk_sb = 0;
    end
  end

  // Forward the partner clock while its enable is set and the package passes it
  initial begin
    wait (settings_ready);
    #(partner_phase);
    forever begin
      #(partner_period / 2.0);
      partner_clk = 1;
      if (partner_tx_clk_en && !forward_stop) begin
        clk_rx = 1;
        rx_edges++;
      end
      #(partner_period / 2.0);
      partner_clk = 0;
      clk_rx = 0;
    end
  end

  // Count core cycles
  always @(posedge clk_core) core_cycle++;

  lphy_top dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .clk_sb(clk_sb),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .rst_sb_n(rst_sb_n),
    .lp_irdy(lp_irdy),
    .lp_valid(lp_valid),
    .lp_data(lp_data),
    .pl_trdy(pl_trdy),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .lp_state_req(lp_state_req),
    .pl_state_sts(pl_state_sts),
    .lp_linkerror(lp_linkerror),
    .pl_inband_pres(pl_inband_pres),
    .pl_error(pl_error),
    .pl_cerror(pl_cerror),
    .pl_nferror(pl_nferror),
    .pl_trainerror(pl_trainerror),
    .pl_phyinrecenter(pl_phyinrecenter),
    .pl_stallreq(pl_stallreq),
    .lp_stallack(lp_stallack),
    .pl_speedmode(pl_speedmode),
    .pl_lnk_cfg(pl_lnk_cfg),
    .pl_clk_req(pl_clk_req),
    .lp_clk_ack(lp_clk_ack),
    .lp_wake_req(lp_wake_req),
    .pl_wake_ack(pl_wake_ack),
    .lp_cfg(lp_cfg),
    .lp_cfg_vld(lp_cfg_vld),
    .lp_cfg_crd(lp_cfg_crd),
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
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_rvalid(rx_rvalid),
    .sb_tx_data(sb_tx_data),
    .sb_tx_valid(sb_tx_valid),
    .sb_rx_data(sb_rx_data),
    .sb_rx_valid(sb_rx_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lphy_tb_package package_model (
    .reversed(package_reversed),
    .break_valid(rx_valid_broken),
    .valid_fault(rx_valid_fault),
    .valid_flip(rx_valid_flip),
    .fail_outbound(fail_outbound),
    .fail_inbound(fail_inbound),
    .fail_stuck(fail_stuck),
    .pattern_outbound(pattern_outbound),
    .pattern_inbound(pattern_inbound),
    .near_tx_data(tx_data),
    .near_tx_valid(tx_valid),
    .near_tx_rvalid(tx_rvalid),
    .near_tx_track(tx_track),
    .near_tx_clk_en(tx_clk_en),
    .near_tx_lane_en(tx_lane_en),
    .near_rx_data(rx_data),
    .near_rx_valid(rx_valid),
    .near_rx_rvalid(rx_rvalid),
    .far_tx_data(partner_tx_data),
    .far_tx_valid(partner_tx_valid),
    .far_tx_rvalid(partner_tx_rvalid),
    .far_rx_data(partner_rx_data),
    .far_rx_valid(partner_rx_valid),
    .far_rx_rvalid(partner_rx_rvalid),
    .far_rx_track(partner_rx_track),
    .far_rx_clk_en(partner_rx_clk_en),
    .far_rx_lane_en(partner_rx_lane_en)
  );

  lphy_tb_adapter adapter (
    .clk(clk_core),
    .lp_irdy(lp_irdy),
    .lp_valid(lp_valid),
    .lp_data(lp_data),
    .pl_trdy(pl_trdy),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .lp_state_req(lp_state_req),
    .pl_state_sts(pl_state_sts),
    .lp_linkerror(lp_linkerror),
    .pl_inband_pres(pl_inband_pres),
    .pl_error(pl_error),
    .pl_cerror(pl_cerror),
    .pl_nferror(pl_nferror),
    .pl_trainerror(pl_trainerror),
    .pl_phyinrecenter(pl_phyinrecenter),
    .pl_stallreq(pl_stallreq),
    .lp_stallack(lp_stallack),
    .pl_speedmode(pl_speedmode),
    .pl_lnk_cfg(pl_lnk_cfg),
    .pl_clk_req(pl_clk_req),
    .lp_clk_ack(lp_clk_ack),
    .lp_wake_req(lp_wake_req),
    .pl_wake_ack(pl_wake_ack),
    .lp_cfg(lp_cfg),
    .lp_cfg_vld(lp_cfg_vld),
    .lp_cfg_crd(lp_cfg_crd),
    .pl_cfg(pl_cfg),
    .pl_cfg_vld(pl_cfg_vld),
    .pl_cfg_crd(pl_cfg_crd),
    .pl_cfg_rdy(pl_cfg_rdy)
  );

  lphy_tb_partner partner (
    .clk(partner_clk),
    .clk_far(clk_core),
    .clk_sb(clk_sb),
    .tx_data(partner_tx_data),
    .tx_valid(partner_tx_valid),
    .tx_rvalid(partner_tx_rvalid),
    .tx_track(partner_tx_track),
    .tx_clk_en(partner_tx_clk_en),
    .tx_lane_en(partner_tx_lane_en),
    .rx_data(partner_rx_data),
    .rx_valid(partner_rx_valid),
    .rx_rvalid(partner_rx_rvalid),
    .rx_track(partner_rx_track),
    .rx_clk_en(partner_rx_clk_en),
    .rx_lane_en(partner_rx_lane_en),
    .sb_out_data(sb_rx_data),
    .sb_out_valid(sb_rx_valid),
    .sb_in_data(sb_tx_data),
    .sb_in_valid(sb_tx_valid)
  );

  // Scoreboard state
  realtime tx_loss_from = -1.0;
  realtime tx_loss_to = -1.0;
  realtime rx_loss_from = -1.0;
  realtime rx_loss_to = -1.0;
  int tx_checked = 0;
  int rx_checked = 0;
  int tx_lost = 0;
  int rx_lost = 0;
  bit measure = 0;
  bit tx_x16 = 0;
  bit rx_x16 = 0;
  int tx_latency_min = 1000;
  int tx_latency_max = 0;
  int rx_latency_min = 1000;
  int rx_latency_max = 0;
  int tx_flits = 0;
  int rx_flits = 0;
  realtime tx_first = 0.0;
  realtime tx_last = 0.0;
  realtime rx_first = 0.0;
  realtime rx_last = 0.0;
  int tx_measured = 0;
  int rx_measured = 0;

  // A reset may lose the beats in the transmit pipeline (4 cycles, 5 in x16) and in the receive path from
  // capture through the pointer crossing, flit assembly and R0 to R3, which is taken with margin
  localparam real TX_IN_FLIGHT_CYCLES = 5.0;
  localparam real RX_IN_FLIGHT_CYCLES = 24.0;

  // Beats lost in a reset may only be those sent inside the loss window
  function automatic bit may_be_lost(input bit transmit, input realtime stamp);
    if (transmit) return tx_loss_from >= 0.0 && stamp >= tx_loss_from && (tx_loss_to < 0.0 || stamp <= tx_loss_to);
    return rx_loss_from >= 0.0 && stamp >= rx_loss_from && (rx_loss_to < 0.0 || stamp <= rx_loss_to);
  endfunction

  // Core edge number of the first rising edge after a time
  function automatic longint core_edge_after(input realtime stamp);
    return longint'($floor(stamp / core_period + 0.5)) + 1;
  endfunction

  // Match transmitted beats at the partner with beats accepted on the RDI
  always @(posedge clk_core) begin
    #(0.45);
    while (adapter.accepted.size() > 0 && partner.receiver.received.size() > 0) begin
      beat_t expected;
      beat_t seen;
      int latency;
      seen = partner.receiver.received.pop_front();
      while (adapter.accepted.size() > 1 && adapter.accepted[0].data != seen.data && may_be_lost(1, adapter.accepted[0].stamp)) begin
        void'(adapter.accepted.pop_front());
        tx_lost++;
      end
      expected = adapter.accepted.pop_front();
      if (seen.data != expected.data) begin
        fail($sformatf("transmit beat %0d accepted at cycle %0d differs at the partner", tx_checked, expected.cycle));
        continue;
      end
      tx_checked++;
      if (measure) begin
        latency = int'((tx_x16 ? seen.last_cycle : seen.cycle) - expected.cycle);
        if (latency < tx_latency_min) tx_latency_min = latency;
        if (latency > tx_latency_max) tx_latency_max = latency;
        if (tx_measured % 4 == 0) begin
          if (tx_flits == 0) tx_first = seen.stamp;
          tx_last = seen.stamp;
          tx_flits++;
        end
        tx_measured++;
      end
    end
  end

  // Match delivered beats with beats the partner sent
  always @(posedge clk_core) begin
    #(0.45);
    while (partner.transmitter.sent.size() > 0 && adapter.delivered.size() > 0) begin
      beat_t expected;
      beat_t seen;
      seen = adapter.delivered.pop_front();
      while (partner.transmitter.sent.size() > 1 && partner.transmitter.sent[0].data != seen.data &&
             may_be_lost(0, partner.transmitter.sent[0].stamp)) begin
        rx_dropped.push_back(partner.transmitter.sent.pop_front());
        rx_lost++;
      end
      expected = partner.transmitter.sent.pop_front();
      if (seen.data != expected.data) begin
        fail($sformatf("receive beat %0d sent at %0.1f ns differs on pl_data in bytes %h%s", rx_checked, expected.stamp,
                       byte_mask(seen.data ^ expected.data), earlier_beat(seen.data)));
        if (rx_checked == 0 && error_count < 3) $display("seen %h\nsent %h", seen.data, expected.data);
        continue;
      end
      rx_checked++;
      if (measure) begin
        if (rx_measured % 4 == 0) begin
          realtime last_word;
          longint read_edge;
          int latency;

          // Find the edge at which the buffers sample the flit's first read address. The flit's
          // last word is captured at the next clk_rx edge, written at the one after and its
          // pointer is registered at the third. Two clk_core flops follow, and the read is
          // issued at the next clk_core edge (R0), where the buffers sample the address. This
          // holds because clk_rx runs at a fixed phase half a period from clk_core here.
          if (partner.transmitter.sent.size() >= 3) begin
            last_word = partner.transmitter.sent[2].stamp + (rx_x16 ? partner_period : 0.0);
            read_edge = core_edge_after(last_word + 3.0 * partner_period) + 2;
            latency = int'(seen.cycle - read_edge);
            if (latency < rx_latency_min) rx_latency_min = latency;
            if (latency > rx_latency_max) rx_latency_max = latency;
          end
          if (rx_flits == 0) rx_first = seen.stamp;
          rx_last = seen.stamp;
          rx_flits++;
        end
        rx_measured++;
      end
    end
  end

  // Name the beat that the partner sent earlier and the window took as lost, when a delivered beat is one of them
  beat_t rx_dropped[$];
  function automatic string earlier_beat(input logic [511:0] data);
    foreach (rx_dropped[index]) begin
      if (rx_dropped[index].data == data) return $sformatf(", it is the beat sent at %0.1f ns and counted as lost", rx_dropped[index].stamp);
    end
    return "";
  endfunction

  // Bytes that differ
  function automatic logic [63:0] byte_mask(input logic [511:0] difference);
    logic [63:0] mask;
    for (int index = 0; index < 64; index++) mask[index] = |difference[8*index +: 8];
    return mask;
  endfunction

  // Start collecting latency and throughput
  task automatic start_measure();
    measure = 1;
    tx_latency_min = 1000;
    tx_latency_max = 0;
    rx_latency_min = 1000;
    rx_latency_max = 0;
    tx_flits = 0;
    rx_flits = 0;
    tx_measured = 0;
    rx_measured = 0;
  endtask

  // Throughput over a steady burst in Gb/s
  function automatic real gbps(input int flits, input realtime first, input realtime last);
    if (flits < 2 || last <= first) return 0.0;
    return (flits - 1) * 2048.0 / (last - first);
  endfunction

  // Count the clk_core edges since rst_core_n fell or rose. A pin that moves within 50 ps of an edge may take one
  // edge more.
  int core_fall_edges = 1000;
  int core_rise_edges = 1000;
  int core_reset_slack = 0;
  realtime core_pin_time = 0.0;
  bit core_pin_sampled = 1'b0;
  bit cfg_rdy_at_fall = 1'b0;
  int core_reset_checks = 0;
  always @(rst_core_n) core_pin_time = $realtime;
  always @(posedge clk_core) begin
    if (rst_core_n != core_pin_sampled) begin
      core_reset_slack = ($realtime - core_pin_time < 0.05) ? 1 : 0;
      if (!rst_core_n) begin
        core_fall_edges = 0;
        cfg_rdy_at_fall = pl_cfg_rdy;
      end else begin
        core_rise_edges = 0;
      end
    end
    core_pin_sampled = rst_core_n;
    if (!rst_core_n && core_fall_edges < 1000) core_fall_edges++;
    if (rst_core_n && core_rise_edges < 1000) core_rise_edges++;

    // End the transmit loss window when the DUT stops accepting: at the third edge of a core reset, where only the
    // beats accepted in the 4 cycles (5 in x16) up to the fall of pl_trdy may be lost, or when it leaves Active
    if (tx_loss_from >= 0.0 && tx_loss_to < 0.0) begin
      if (!rst_core_n && core_fall_edges >= 3) begin
        tx_loss_to = $realtime;
        if (tx_loss_from < $realtime - ((tx_x16 ? 5 : 4) + 0.5) * core_period) tx_loss_from = $realtime - ((tx_x16 ? 5 : 4) + 0.5) * core_period;
      end else if (pl_state_sts != RDI_ACTIVE) begin
        tx_loss_to = $realtime;
      end
    end

    // pl_trdy falls at the second edge after the pin falls, pl_cfg_rdy at the third and rises at the fifth after it rises
    if (core_cycle > 4 && !test_mode) begin
      if (!rst_core_n && core_fall_edges >= 3 + core_reset_slack && pl_trdy) begin
        fail($sformatf("pl_trdy 1 at the edge %0d after rst_core_n fell", core_fall_edges));
      end
      if (!rst_core_n && core_fall_edges <= 3 && pl_cfg_rdy != cfg_rdy_at_fall) begin
        fail($sformatf("pl_cfg_rdy changed to %b at the edge %0d after rst_core_n fell", pl_cfg_rdy, core_fall_edges));
      end
      if (!rst_core_n && core_fall_edges >= 4 + core_reset_slack && pl_cfg_rdy) begin
        fail($sformatf("pl_cfg_rdy 1 at the edge %0d after rst_core_n fell", core_fall_edges));
      end
      if (rst_core_n && core_rise_edges <= 5 && pl_cfg_rdy) begin
        fail($sformatf("pl_cfg_rdy 1 at the edge %0d after rst_core_n rose", core_rise_edges));
      end
      if (rst_core_n && core_rise_edges == 6 + core_reset_slack && !pl_cfg_rdy) begin
        fail($sformatf("pl_cfg_rdy 0 at the edge %0d after rst_core_n rose", core_rise_edges));
      end
      if (rst_core_n && core_rise_edges <= 5 && pl_trdy) fail($sformatf("pl_trdy 1 at the edge %0d after rst_core_n rose", core_rise_edges));
      if (!rst_core_n && core_fall_edges == 4 || rst_core_n && core_rise_edges == 6) core_reset_checks++;
    end
  end

  // Outputs change only at an edge of their clock, even when a reset pin moves between edges. A change at the
  // time of an edge may come before or after the edge's own processes, so the last recorded edge is either now
  // or a whole period back.
  realtime last_core_edge = 0.0;
  realtime last_sideband_edge = 0.0;
  always @(posedge clk_core) last_core_edge = $realtime;
  always @(posedge clk_sb) last_sideband_edge = $realtime;

  function automatic bit at_edge(input logic clock, input realtime last_edge, input real period);
    return clock === 1'b1 && ($realtime == last_edge || $realtime - last_edge > 0.75 * period);
  endfunction

  always @(pl_trdy, pl_valid, pl_state_sts, pl_cfg_rdy, pl_cfg_crd, pl_cfg_vld, pl_stallreq, pl_inband_pres, tx_valid,
           tx_clk_en, tx_lane_en) begin
    if (core_cycle > 2 && !test_mode && !at_edge(clk_core, last_core_edge, core_period)) begin
      fail($sformatf("a clk_core output changed at %0.3f ns, between edges", $realtime));
    end
  end

  always @(sb_tx_valid, sb_tx_data) begin
    if (core_cycle > 2 && !test_mode && !at_edge(clk_sb, last_sideband_edge, sideband_period)) begin
      fail($sformatf("a clk_sb output changed at %0.3f ns, between edges", $realtime));
    end
  end

  // Open a window for the beats in flight when a reset asserts now
  task automatic open_loss_window(input bit transmit, input bit receive);
    if (transmit) begin
      tx_loss_from = $realtime - TX_IN_FLIGHT_CYCLES * core_period;
      tx_loss_to = -1.0;
    end
    if (receive) begin
      rx_loss_from = $realtime - RX_IN_FLIGHT_CYCLES * core_period;
      rx_loss_to = -1.0;
    end
  endtask

  // End the receive window just before the partner restarts its transmit side, since its first beat may leave at
  // that edge, then drop what was lost
  task automatic close_loss_window();
    if (tx_loss_from >= 0.0 && tx_loss_to < 0.0) fail("the transmit loss window never closed, the DUT stayed in Active");
    if (rx_loss_from >= 0.0 && rx_loss_to < 0.0) begin
      rx_loss_to = partner.transmit_start_stamp - 0.5 * partner_period;
      if (rx_loss_to < rx_loss_from) rx_loss_to = $realtime;
    end
    while (adapter.accepted.size() > 0 && may_be_lost(1, adapter.accepted[0].stamp)) begin
      void'(adapter.accepted.pop_front());
      tx_lost++;
    end
    while (partner.transmitter.sent.size() > 0 && may_be_lost(0, partner.transmitter.sent[0].stamp)) begin
      rx_dropped.push_back(partner.transmitter.sent.pop_front());
      rx_lost++;
    end
    $display("loss window closed at %0.1f ns: %0d transmit and %0d receive beats lost so far", $realtime, tx_lost, rx_lost);
  endtask

  // DUT transmit lanes: forwarded clock idle rule and controls in low-power states
  int clk_idle_setting = 8;
  bit clk_free_run = 0;
  bit check_clk_idle = 1;
  int cycles_since_valid = 1000;
  int clk_idle_checked = 0;
  int pl_error_pulses = 0;
  always @(posedge clk_core) begin
    int clk_idle_cycles;

    // The clock runs at least one cycle after the last word, since the partner writes a word at the next clk_rx edge
    clk_idle_cycles = clk_idle_setting > 0 ? clk_idle_setting : 1;
    if (rst_core_n && pl_error) pl_error_pulses++;
    if (rst_core_n && pl_state_sts == RDI_ACTIVE && partner.state == LT_ACTIVE && check_clk_idle) begin
      if (tx_valid != 0) begin
        cycles_since_valid = 0;
      end else if (cycles_since_valid < 1000) begin
        cycles_since_valid++;
        if (clk_free_run && !tx_clk_en) fail($sformatf("tx_clk_en 0 in free-running mode %0d cycles after the last valid word",
                                                       cycles_since_valid));
        if (!clk_free_run && cycles_since_valid <= clk_idle_cycles && !tx_clk_en) begin
          fail($sformatf("tx_clk_en fell %0d cycles after the last valid word, CLK_IDLE is %0d", cycles_since_valid, clk_idle_setting));
        end
        if (!clk_free_run && cycles_since_valid == clk_idle_cycles + 1) begin
          if (tx_clk_en) fail($sformatf("tx_clk_en still 1 %0d cycles after the last valid word", cycles_since_valid));
          else clk_idle_checked++;
        end
      end
    end else begin
      cycles_since_valid = 1000;
    end
    if (rst_core_n && (pl_state_sts == RDI_L1 || pl_state_sts == RDI_L2) && (tx_clk_en || tx_valid != 0)) begin
      fail("forwarded clock or valid in L1 or L2");
    end
    if (rst_core_n && pl_cerror) fail("pl_cerror is 1");
    if (rst_core_n && pl_speedmode != 3'b011 && pl_state_sts == RDI_ACTIVE) fail($sformatf("pl_speedmode %b", pl_speedmode));
  end

  // Pattern and lane ID words go out in groups of eight. A run of words that starts outside Active is
  // training, because data is sent only in Active, and a core reset ends a run without a check.
  int training_words = 0;
  int training_runs = 0;
  bit data_run = 0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      training_words = 0;
      data_run = 0;
    end else if (tx_valid != 0) begin
      if (training_words != 0) training_words++;
      else if (!data_run && pl_state_sts != RDI_ACTIVE) training_words = 1;
      else data_run = 1;
    end else begin
      if (training_words % 8 != 0) fail($sformatf("a run of %0d pattern or lane ID words", training_words));
      if (training_words != 0) training_runs++;
      training_words = 0;
      data_run = 0;
    end
  end

  // Check the start of each direction. The DUT raises pl_trdy only after the partner answered its LINKINIT,
  // and it has entered Active when the partner gets the response to the partner's own LINKINIT. The DUT may
  // already have left Active again by then, since it may start a retrain as soon as its own transmit side
  // has started, while its response is still on the sideband.
  bit dut_transmit_started = 0;
  bit clock_stopped_before_start = 0;
  bit partner_transmit_seen = 0;
  bit dut_entered_active = 0;
  bit dut_active_last = 0;
  int transmit_starts = 0;
  always @(posedge clk_core) begin
    if (!rst_core_n || (partner_transmit_seen && !partner.transmit_started)) begin
      dut_entered_active = 0;
    end else if (pl_state_sts == RDI_ACTIVE && !dut_active_last) begin
      dut_entered_active = 1;
    end
    dut_active_last = rst_core_n && pl_state_sts == RDI_ACTIVE;
    if (!rst_core_n || pl_state_sts != RDI_ACTIVE) begin
      dut_transmit_started = 0;
    end else if (pl_trdy && !dut_transmit_started) begin
      dut_transmit_started = 1;
      transmit_starts++;
      if (partner.state != LT_ACTIVE) fail($sformatf("pl_trdy rose with the partner in %s, before it answered LINKINIT",
                                                     partner.state.name()));
    end
    if (rst_core_n && partner.transmit_started && !partner_transmit_seen && !dut_entered_active) begin
      fail($sformatf("the partner got the LINKINIT response with pl_state_sts %h", pl_state_sts));
    end
    partner_transmit_seen = partner.transmit_started;

    // The forwarded clock runs in Active until the transmit side starts, for the partner's buffer flush. The transmit
    // side starts a cycle before pl_trdy rises, so a stopped clock is judged at the next edge.
    if (clock_stopped_before_start && rst_core_n && pl_state_sts == RDI_ACTIVE && !pl_trdy) begin
      fail("tx_clk_en 0 in Active before the transmit side started");
    end
    clock_stopped_before_start = rst_core_n && pl_state_sts == RDI_ACTIVE && !dut_transmit_started && !tx_clk_en;
  end

  // A first training reads Reset until Active, in LINKINIT too
  int power_ups = 0;
  task automatic check_first_training_status();
    int generation;
    generation = power_ups;
    forever begin
      @(posedge clk_core);
      if (power_ups != generation || pl_state_sts == RDI_ACTIVE || pl_state_sts == RDI_LINKERROR) return;
      if (core_rise_edges > 4 && pl_state_sts != RDI_NOP) begin
        fail($sformatf("pl_state_sts %h in a first training", pl_state_sts));
        return;
      end
    end
  endtask

  // Wait until both dies are in Active and both transmit sides have started
  task automatic wait_link_active(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (!(pl_state_sts == RDI_ACTIVE && partner.state == LT_ACTIVE && dut_transmit_started && partner.transmit_started)) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: link not active after %0.0f ns, pl_state_sts %h, pl_trdy seen %0d, partner %s, partner transmit %0d",
                       what, limit, pl_state_sts, dut_transmit_started, partner.state.name(), partner.transmit_started));
        $display("%s: stopping the run, the link is down", what);
        finish_run();
      end
    end
    $display("%s: link active at %0.1f ns, pl_lnk_cfg %b", what, $realtime, pl_lnk_cfg);
    adapter.x16 = (partner.map_applied.width != WIDTH_FULL);
    adapter.rx_x16 = (partner.map_sent.width != WIDTH_FULL);
    tx_x16 = adapter.x16;
    rx_x16 = adapter.rx_x16;
    repeat (4) @(posedge clk_core);
  endtask

  // Check the trained configuration in the registers against the maps that were exchanged
  task automatic check_link_registers(input string what);
    logic [31:0] value;
    int own_a;
    int own_b;
    read_register(16'h0008, value);
    if (value[3:0] != 4'(LT_ACTIVE) || value[5:4] != 2'(partner.map_applied.width) || value[6] != partner.tx_reversed ||
        value[9:8] != 2'(partner.map_sent.width) || value[31:10] != 0 || value[7] != 0) begin
      fail($sformatf("%s: LINK_STATUS %h", what, value));
    end
    own_a = partner.map_applied.fail_a;
    own_b = partner.map_applied.fail_b;
    if (partner.tx_reversed) begin
      own_a = (partner.map_applied.fail_b >= 0) ? 33 - partner.map_applied.fail_b : (partner.map_applied.fail_a >= 0 ? 33 - partner.map_applied.fail_a : -1);
      own_b = (partner.map_applied.fail_b >= 0 && partner.map_applied.fail_a >= 0) ? 33 - partner.map_applied.fail_a : -1;
    end
    expect_register(16'h000C, repair_value(own_a, own_b), repair_mask(own_a, own_b), {what, ": TX_REPAIR"});
    expect_register(16'h0010, repair_value(partner.map_sent.fail_a, partner.map_sent.fail_b),
                    repair_mask(partner.map_sent.fail_a, partner.map_sent.fail_b), {what, ": RX_REPAIR"});
  endtask

  task automatic wait_rdi(input logic [3:0] target, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (pl_state_sts != target) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: pl_state_sts %h, expected %h after %0.0f ns", what, pl_state_sts, target, limit));
        return;
      end
    end
  endtask

  task automatic wait_partner(input train_state_t target, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (partner.state != target) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: partner in %s, expected %s", what, partner.state.name(), target.name()));
        return;
      end
    end
  endtask

  // Wait for edges of the forwarded clock, which may have stopped
  task automatic wait_rx_edges(input int count, input string what);
    longint target;
    realtime start;
    target = rx_edges + count;
    start = $realtime;
    while (rx_edges < target) begin
      @(posedge clk_core);
      if ($realtime - start > 1000.0) begin
        fail($sformatf("%s: clk_rx stopped", what));
        return;
      end
    end
  endtask

  // Wait until both scoreboards have drained
  task automatic wait_drained(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (adapter.pending.size() > 0 || partner.flits.size() > 0 || partner.transmitter.pending.size() > 0 ||
           adapter.accepted.size() > 0 || partner.transmitter.sent.size() > 0) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: traffic not drained, %0d beats to accept, %0d accepted unseen, %0d sent undelivered",
                       what, adapter.pending.size(), adapter.accepted.size(), partner.transmitter.sent.size()));
        return;
      end
    end
  endtask

  // Queue random flits in both directions
  task automatic traffic(input int flits);
    adapter.send_random(flits);
    for (int flit = 0; flit < flits; flit++) begin
      partner.flits.push_back({random_beat(), random_beat(), random_beat(), random_beat()});
    end
  endtask

  // Register access from the adapter, remote bit 0
  int tag_count = 0;
  int local_latency = 0;
  task automatic local_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] read_value, output bit unsupported);
    message_t request;
    logic [7:0] tag;
    realtime start;
    bit found;
    tag = 8'(tag_count++);
    request.header = '0;
    request.data = '0;
    request.header[7:0] = write ? SB_CFG_WR : SB_CFG_RD;
    request.header[15:8] = 8'h3C;
    request.header[31:16] = address;
    request.header[SB_TAG_LSB +: 8] = tag;
    if (write) begin
      request.header[SB_DATA_PRESENT] = 1'b1;
      request.data[31:0] = value;
    end
    adapter.cfg_send(request);
    read_value = '0;
    unsupported = 0;
    start = $realtime;
    found = 0;
    while (!found) begin
      @(posedge clk_core);
      #(0.3);
      foreach (adapter.cfg_received[index]) begin
        message_t completion;
        completion = adapter.cfg_received[index];
        if (completion.header[7:0] == SB_CFG_CPL && completion.header[SB_TAG_LSB +: 8] == tag && !completion.header[SB_REMOTE]) begin
          local_latency = int'(adapter.cfg_received_cycle[index] - adapter.cfg_last_word_cycle);
          adapter.cfg_received.delete(index);
          adapter.cfg_received_cycle.delete(index);
          if (completion.header[15:8] != 8'h3C) fail("completion sub-code not copied");
          if (completion.header[SB_DATA_PRESENT] != !write) fail($sformatf("completion data bit %b for a %s",
                                                            completion.header[SB_DATA_PRESENT], write ? "write" : "read"));
          if (!write && completion.header[SB_DATA_LONG]) fail("read completion with 64-bit data");
          read_value = completion.data[31:0];
          unsupported = completion.header[16];
          found = 1;
          break;
        end
      end
      if (!found && $realtime - start > 5000.0) begin
        fail($sformatf("no completion for local %s of %h", write ? "write" : "read", address));
        return;
      end
    end
  endtask

  // Register access from the partner over the sideband
  task automatic remote_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                               output logic [31:0] read_value, output bit unsupported);
    message_t request;
    logic [7:0] tag;
    realtime start;
    tag = 8'(tag_count++);
    request.header = '0;
    request.data = '0;
    request.header[7:0] = write ? SB_CFG_WR : SB_CFG_RD;
    request.header[15:8] = 8'h5D;
    request.header[31:16] = address;
    request.header[SB_TAG_LSB +: 8] = tag;
    request.header[SB_REMOTE] = 1'b1;
    if (write) begin
      request.header[SB_DATA_PRESENT] = 1'b1;
      request.data[31:0] = value;
    end
    partner.sideband.send(request);
    start = $realtime;
    read_value = '0;
    unsupported = 0;
    forever begin
      @(posedge clk_core);
      foreach (partner.completions[index]) begin
        message_t completion;
        completion = partner.completions[index];
        if (completion.header[SB_TAG_LSB +: 8] == tag) begin
          partner.completions.delete(index);
          partner.completion_stamp.delete(index);
          if (completion.header[15:8] != 8'h5D) fail("remote completion sub-code not copied");
          if (!completion.header[SB_REMOTE]) fail("remote completion without the remote bit");
          read_value = completion.data[31:0];
          unsupported = completion.header[16];
          return;
        end
      end
      if ($realtime - start > 20000.0) begin
        fail($sformatf("no completion for remote %s of %h", write ? "write" : "read", address));
        return;
      end
    end
  endtask

  // Read and write with an expected result
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit unsupported;
    local_access(0, address, '0, value, unsupported);
    if (unsupported) fail($sformatf("read of %h reported unsupported", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit unsupported;
    local_access(1, address, value, ignored, unsupported);
    if (unsupported) fail($sformatf("write of %h reported unsupported", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) fail($sformatf("%s reads %h, expected %h", name, value & mask, expected & mask));
  endtask

  // Power up both dies with every reset low and the forwarded clock still
  task automatic power_up();
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_sb_n = 0;
    adapter.in_reset = 1;
    adapter.lp_state_req = RDI_NOP;
    partner.reset = 1;
    adapter.x16 = 0;
    adapter.rx_x16 = 0;
    tx_x16 = 0;
    rx_x16 = 0;
    repeat (3) @(posedge clk_sb);
    partner.reset = 0;
    #(0.3);
    rst_sb_n = 1;
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 1;
    rst_rx_n = 1;
    adapter.in_reset = 0;
    adapter.lp_state_req = RDI_ACTIVE;
    power_ups++;

    // Check the first lp_cfg credits and the status of the first training
    fork
      check_cfg_credits_after_reset("power-up");
      check_first_training_status();
    join_none
  endtask

  // Hold the partner's adapter off Active until the DUT's LINKINIT waits at the partner, which then
  // sends its response ahead of its own request, so the DUT starts transmitting while still in LINKINIT
  bit partner_late_active = 0;
  task automatic hold_partner_linkinit(input string what);
    realtime start;
    partner.want_active = 0;
    start = $realtime;
    while (!(partner.state == LT_LINKINIT && partner.peer_waiting && partner.peer_request.header[15:8] == TR_LINKINIT)) begin
      @(posedge clk_core);
      if ($realtime - start > 60000.0) begin
        fail($sformatf("%s: the DUT's LINKINIT never reached the partner", what));
        break;
      end
    end
    repeat (50) @(posedge clk_core);
    if (pl_state_sts == RDI_ACTIVE) fail($sformatf("%s: the DUT entered Active before the partner's LINKINIT", what));
    partner.want_active = 1;
  endtask

  // Train to Active, checking that clk_rx stayed still until mainband initialization
  task automatic bring_up(input string what);
    fork
      begin
        wait (partner.state == LT_MBINIT_PARAM || partner.state == LT_ACTIVE);
        if (rx_edges != 0 && partner.state_changes < 4) fail("clk_rx ran before mainband initialization");
      end
    join_none
    if (partner_late_active) hold_partner_linkinit(what);
    wait_link_active(60000.0, what);
    if (!pl_inband_pres) fail("pl_inband_pres is 0 in Active");
    if (pl_trainerror || pl_phyinrecenter) fail("pl_trainerror or pl_phyinrecenter in Active");
  endtask

  // Reset the whole link with a package setting, names in the receiving die's lanes
  task automatic set_package(input bit reverse, input int far_a, input int far_b, input int far_c,
                             input int near_a, input int near_b, input int near_c);
    int far_lanes [3];
    int near_lanes [3];
    far_lanes = '{far_a, far_b, far_c};
    near_lanes = '{near_a, near_b, near_c};
    package_reversed = reverse;
    fail_outbound = '0;
    fail_inbound = '0;
    foreach (far_lanes[index]) begin
      if (far_lanes[index] >= 0) fail_outbound[reverse ? 33 - far_lanes[index] : far_lanes[index]] = 1'b1;
      if (near_lanes[index] >= 0) fail_inbound[near_lanes[index]] = 1'b1;
    end
  endtask

  // Check the maps that both dies chose against the package
  task automatic check_maps(input width_t tx_width_expected, input width_t rx_width_expected, input string what);
    lane_map_t expected;
    logic [33:0] far_failed;
    for (int lane = 0; lane < 34; lane++) far_failed[package_reversed ? 33 - lane : lane] = fail_outbound[lane];
    expected = choose_map(far_failed, 0);
    if (partner.map_applied.width != tx_width_expected || partner.map_applied.fail_a != expected.fail_a ||
        partner.map_applied.fail_b != expected.fail_b || expected.width != tx_width_expected) begin
      fail($sformatf("%s: DUT transmit map %s %0d %0d, expected %s %0d %0d", what, partner.map_applied.width.name(),
                     partner.map_applied.fail_a, partner.map_applied.fail_b, tx_width_expected.name(),
                     expected.fail_a, expected.fail_b));
    end
    if (partner.tx_reversed != package_reversed) fail($sformatf("%s: DUT reported reversal %0d", what, partner.tx_reversed));
    if (partner.known_failures != fail_inbound) fail($sformatf("%s: DUT reported failed lanes %h, expected %h", what,
                                                               partner.known_failures, fail_inbound));
    if (partner.map_sent.width != rx_width_expected) fail($sformatf("%s: partner chose %s", what, partner.map_sent.width.name()));
    if (pl_lnk_cfg != ((tx_width_expected == WIDTH_FULL && rx_width_expected == WIDTH_FULL) ? 3'b011 : 3'b010)) begin
      fail($sformatf("%s: pl_lnk_cfg %b", what, pl_lnk_cfg));
    end
  endtask

  // Finish the run
  task automatic finish_run();
    repeat (20) @(posedge clk_core);
    if (adapter.accepted.size() > 0) fail($sformatf("%0d accepted beats never reached the partner", adapter.accepted.size()));
    if (partner.transmitter.sent.size() > 0) fail($sformatf("%0d beats sent by the partner never delivered", partner.transmitter.sent.size()));
    $display("run %s: %0d transmit and %0d receive beats checked, %0d and %0d lost in resets, %0d clock idle checks",
             test_name, tx_checked, rx_checked, tx_lost, rx_lost, clk_idle_checked);
    $display("run %s: %0d transmit starts, %0d flits cut where the state left Active, %0d by a receive reset, %0d beats discarded",
             test_name, transmit_starts, adapter.flits_cut, adapter.flits_cut_by_rx_reset, adapter.beats_discarded);
    if (adapter.flit_beats.size() > 0) fail($sformatf("%0d beats of an unfinished flit delivered at the end", adapter.flit_beats.size()));
    $display("run %s: %0d runs of pattern or lane ID words, %0d wake acknowledges checked", test_name, training_runs,
             adapter.wake_checks);
    $display("run %s: %0d moves of rst_core_n checked at their edges, %0d configuration restarts, %0d messages cut on lp_cfg and %0d on pl_cfg",
             test_name, core_reset_checks, adapter.cfg_restarts, adapter.cfg_cut_sent, adapter.cfg_cut_received);
    if (adapter.flits_cut_by_rx_reset > 0) begin
      $display("run %s: the last beat of a flit cut by a receive reset came at the edge %0d after rst_rx_n fell", test_name,
               adapter.rx_reset_cut_edge);
    end
    $display("run %s: %0.1f us simulated", test_name, $realtime / 1000.0);
    if (error_count == 0 && tx_checked + rx_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      error_summary();
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    wait (settings_ready);
    #(test_name == "protocol" ? 500us : test_name inside {"exits", "port_faults"} ? 900us : 300us);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Reference vectors checked against tx_data from the entry to Active
  logic [543:0] vector_lanes [128];
  logic [65:0] vector_framing [128];
  int vector_cycles = 0;
  int vector_index = 0;
  bit vector_armed = 0;
  int vector_matched = 0;

  // Load a vector set and queue its beats on the RDI
  task automatic load_vectors(input string name, input int cycles);
    logic [511:0] beats [64];
    int file;
    file = $fopen({"tb/vectors/", name, "_beats.hex"}, "r");
    if (file == 0) begin
      fail({"missing vector file tb/vectors/", name, "_beats.hex"});
      return;
    end
    $fclose(file);
    $readmemh({"tb/vectors/", name, "_beats.hex"}, beats);
    $readmemh({"tb/vectors/", name, "_lanes.hex"}, vector_lanes, 0, cycles - 1);
    $readmemh({"tb/vectors/", name, "_valid.hex"}, vector_framing, 0, cycles - 1);
    vector_cycles = cycles;
    vector_index = 0;
    vector_matched = 0;
    vector_armed = 1;
    foreach (beats[index]) adapter.pending.push_back(beats[index]);
  endtask

  always @(posedge clk_core) begin
    if (vector_armed && tx_valid != 0 && vector_index < vector_cycles) begin
      if (tx_data !== vector_lanes[vector_index]) begin
        fail($sformatf("tx_data differs from the reference vectors in lane cycle %0d: %h", vector_index,
                       tx_data ^ vector_lanes[vector_index]));
      end else if ({tx_lane_en, tx_track, tx_valid} !== vector_framing[vector_index] || tx_rvalid !== tx_valid) begin
        fail($sformatf("tx framing differs from the reference vectors in lane cycle %0d", vector_index));
      end else begin
        vector_matched++;
      end
      vector_index++;
      if (vector_index == vector_cycles) begin
        $display("vectors: %0d of %0d lane cycles match", vector_matched, vector_cycles);
        vector_armed = 0;
      end
    end
  end

  // Sustained traffic both ways in x32, with figures
  task automatic test_workload();
    logic [31:0] value;
    realtime start;
    power_up();
    bring_up("workload");
    check_maps(WIDTH_FULL, WIDTH_FULL, "workload");
    expect_register(16'h0000, 32'h4C50_4859, '1, "ID");

    // Check the first 64 beats against the reference model
    load_vectors("x32", 64);
    traffic(0);
    wait_drained(5000.0, "vectors");
    if (vector_matched != 64) fail($sformatf("only %0d vector lane cycles matched", vector_matched));

    // Run a steady burst each way
    repeat (16) @(posedge clk_core);
    start = $realtime;
    $display("FIGURE workload_start_ns %0.0f", start);
    start_measure();
    traffic(256);
    wait_drained(20000.0, "workload");
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    measure = 0;
    $display("workload: %0d flits out, %0d flits in, transmit latency %0d to %0d, receive latency %0d to %0d",
             tx_flits, rx_flits, tx_latency_min, tx_latency_max, rx_latency_min, rx_latency_max);
    figure("tx_gbps", gbps(tx_flits, tx_first, tx_last));
    figure("rx_gbps", gbps(rx_flits, rx_first, rx_last));
    figure_int("tx_latency_cycles", tx_latency_max);
    figure_int("rx_latency_cycles", rx_latency_max);
    if (tx_flits < 64 || rx_flits < 64) fail("fewer than 64 flits measured each way");
    if (tx_latency_max != 4 || rx_latency_max != 4) fail("x32 latency differs from the specified 4 cycles");
    if (tx_latency_max != tx_latency_min || rx_latency_max != rx_latency_min) fail("latency varied in a steady burst");

    // Read the link status and errors while idle
    expect_register(16'h0020, 32'h0, 32'h7, "ERROR after the workload");
    check_link_registers("workload");
    figure_int("cycles", core_cycle);
  endtask

  // Expected repair register value, and the bits to compare, since a lane number without its valid bit has no meaning
  function automatic logic [31:0] repair_value(input int fail_a, input int fail_b);
    logic [31:0] value;
    value = '0;
    if (fail_a >= 0) value[7:0] = {1'b1, 1'b0, 6'(fail_a)};
    if (fail_b >= 0) value[15:8] = {1'b1, 1'b0, 6'(fail_b)};
    return value;
  endfunction

  function automatic logic [31:0] repair_mask(input int fail_a, input int fail_b);
    logic [31:0] mask;
    mask = '1;
    if (fail_a < 0) mask[5:0] = '0;
    if (fail_b < 0) mask[13:8] = '0;
    return mask;
  endfunction

  // Check the error counters: lanes that failed only in the compare counted, the others clean, since a lane that the
  // receive map leaves without a position is masked
  task automatic check_error_counters(input logic [33:0] failed, input string what);
    logic [31:0] value;
    for (int register = 0; register < 9; register++) begin
      read_register(16'(16'h0040 + 4 * register), value);
      for (int lane = 4 * register; lane < 4 * register + 4 && lane < 34; lane++) begin
        logic [7:0] count;
        count = value[8 * (lane % 4) +: 8];
        if (failed[lane] && count == 0) fail($sformatf("%s: ERR_COUNT of failed lane %0d is 0", what, lane));
        if (!failed[lane] && count != 0) fail($sformatf("%s: ERR_COUNT of lane %0d is %0d", what, lane, count));
      end
    end
  endtask

  // Two failed lanes each way with the module reversed
  task automatic test_repair();
    logic [31:0] value;
    set_package(1, 5, 20, -1, 9, 30, -1);
    fail_stuck[9] = 1'b1;
    power_up();
    bring_up("repair");
    check_maps(WIDTH_FULL, WIDTH_FULL, "repair");

    // Read the trained configuration
    check_link_registers("repair");
    expect_register(16'h000C, repair_value(13, 28), repair_mask(13, 28), "TX_REPAIR");
    expect_register(16'h0010, repair_value(9, 30), repair_mask(9, 30), "RX_REPAIR");
    check_error_counters('0, "repair");

    // Compare the transmit lanes with the reference model and run traffic
    load_vectors("x32_rev_fail", 64);
    wait_drained(5000.0, "repair vectors");
    if (vector_matched != 64) fail($sformatf("only %0d vector lane cycles matched", vector_matched));
    traffic(24);
    wait_drained(10000.0, "repair");

    // Fail the redundant lanes themselves, not reversed. This and the next package are trained by a retrain,
    // which chooses its map from its own lane ID check.
    $display("repair: redundant lanes failed");
    set_package(0, 16, 17, -1, 0, 33, -1);
    fail_stuck = '0;
    start_retrain("repair redundant");
    bring_up("repair redundant");
    check_maps(WIDTH_FULL, WIDTH_FULL, "repair redundant");
    expect_register(16'h000C, repair_value(16, 17), repair_mask(16, 17), "TX_REPAIR");
    expect_register(16'h0010, repair_value(0, 33), repair_mask(0, 33), "RX_REPAIR");
    check_error_counters('0, "repair redundant");
    traffic(16);
    wait_drained(10000.0, "repair redundant");

    // One failed lane each way in the upper half, reversed, and a lane each way that fails only in patterns. Each
    // compare follows the receive map of the lane ID failures, so only the pattern lanes are added to the maps.
    $display("case dr18: single upper failures, reversed, with lanes failing in patterns only");
    set_package(1, 32, -1, -1, 25, -1, -1);
    pattern_inbound[20] = 1'b1;
    pattern_outbound[33 - 10] = 1'b1;
    start_retrain("repair single");
    bring_up("repair single");
    check_repair_maps(10, 32, 20, 25, "repair single");
    check_error_counters(pattern_inbound, "repair single");
    traffic(16);
    wait_drained(10000.0, "repair single");

    // Retrain over the repaired link with the pattern faults gone. Both dies send patterns through the map of
    // this retrain, which replaces the old one, so each map is back to its single failure.
    $display("case dr18: retrain after the repair");
    pattern_inbound = '0;
    pattern_outbound = '0;
    retrain_after_repair("dr18 retrain");
    check_maps(WIDTH_FULL, WIDTH_FULL, "dr18 retrain");
    check_repair_maps(32, -1, 25, -1, "dr18 retrain");
    expect_register(16'h000C, repair_value(1, -1), repair_mask(1, -1), "TX_REPAIR");
    expect_register(16'h0010, repair_value(25, -1), repair_mask(25, -1), "RX_REPAIR");
    check_error_counters('0, "dr18 retrain");
    traffic(16);
    wait_drained(10000.0, "dr18 retrain");
  endtask

  // Start a retrain from Active through the adapter
  task automatic start_retrain(input string what);
    adapter.lp_state_req = RDI_RETRAIN;
    wait_rdi(RDI_RETRAIN, 5000.0, what);
    adapter.lp_state_req = RDI_ACTIVE;
  endtask

  // Retrain from Active through the adapter
  task automatic retrain_after_repair(input string what);
    start_retrain(what);
    wait_link_active(60000.0, what);
    if (partner.unexpected_seen != 0) fail($sformatf("%s: the partner saw unexpected messages", what));
  endtask

  // Check both maps of an x32 link, the partner's failures in its own lanes and the DUT's in its own
  task automatic check_repair_maps(input int partner_a, input int partner_b, input int dut_a, input int dut_b, input string what);
    if (partner.map_applied.width != WIDTH_FULL || partner.map_applied.fail_a != partner_a || partner.map_applied.fail_b != partner_b) begin
      fail($sformatf("%s: DUT transmit map %s %0d %0d, expected x32 %0d %0d", what, partner.map_applied.width.name(),
                     partner.map_applied.fail_a, partner.map_applied.fail_b, partner_a, partner_b));
    end
    if (partner.map_sent.width != WIDTH_FULL || partner.map_sent.fail_a != dut_a || partner.map_sent.fail_b != dut_b) begin
      fail($sformatf("%s: DUT receive map %s %0d %0d, expected x32 %0d %0d", what, partner.map_sent.width.name(),
                     partner.map_sent.fail_a, partner.map_sent.fail_b, dut_a, dut_b));
    end
    if (pl_lnk_cfg != 3'b011) fail($sformatf("%s: pl_lnk_cfg %b", what, pl_lnk_cfg));
    check_link_registers(what);
  endtask

  // Every combination of reversal and x16 half, two failed lanes in the half
  task automatic test_degrade();
    int x16_tx_latency;
    int x16_rx_latency;
    x16_tx_latency = 0;
    x16_rx_latency = 0;
    for (int combination = 0; combination < 4; combination++) begin
      bit reverse;
      width_t half;
      logic [31:0] value;
      string what;
      reverse = combination[1];
      half = combination[0] ? WIDTH_HIGH : WIDTH_LOW;
      what = $sformatf("degrade %s%s", half == WIDTH_LOW ? "low" : "high", reverse ? " reversed" : "");
      // The transmit failure at lane 17 lies where the halves overlap, so the high half is searched from lane 16
      if (half == WIDTH_LOW) set_package(reverse, 3, 9, 25, 3, 9, 25);
      else set_package(reverse, 17, 28, 6, 20, 28, 6);

      // A third failure in the other half forces the degrade
      if (half == WIDTH_LOW) begin
        fail_outbound[reverse ? 33 - 30 : 30] = 1'b1;
        fail_inbound[30] = 1'b1;
      end else begin
        fail_outbound[reverse ? 33 - 11 : 11] = 1'b1;
        fail_outbound[reverse ? 33 - 1 : 1] = 1'b1;
        fail_inbound[11] = 1'b1;
        fail_inbound[1] = 1'b1;
      end
      // Train the first combination from power-up and retrain for the others, which replaces the map
      if (combination == 0) power_up();
      else start_retrain(what);
      partner_late_active = (combination == 3);
      bring_up(what);
      partner_late_active = 0;
      check_maps(half, half, what);
      check_link_registers(what);

      // The reference vectors cover the low half without reversal
      if (half == WIDTH_LOW && !reverse) begin
        load_vectors("x16_low_fail", 128);
        wait_drained(5000.0, "x16 vectors");
        if (vector_matched != 128) fail($sformatf("only %0d x16 vector lane cycles matched", vector_matched));
      end

      // Measure latency over a burst
      repeat (10) @(posedge clk_core);
      start_measure();
      traffic(12);
      wait_drained(10000.0, what);
      measure = 0;
      $display("%s: transmit latency %0d to %0d, receive latency %0d to %0d", what, tx_latency_min, tx_latency_max,
               rx_latency_min, rx_latency_max);
      if (tx_latency_max != 5 || rx_latency_max != 5) fail($sformatf("%s: x16 latency differs from the specified 5 cycles", what));
      if (tx_latency_max > x16_tx_latency) x16_tx_latency = tx_latency_max;
      if (rx_latency_max > x16_rx_latency) x16_rx_latency = rx_latency_max;
    end
    adapter.x16 = 0;
    adapter.rx_x16 = 0;
    figure_int("x16_tx_latency_cycles", x16_tx_latency);
    figure_int("x16_rx_latency_cycles", x16_rx_latency);
  endtask

  // Check that pl_cfg_rdy rises at the fifth edge after rst_core_n rises, and the four lp_cfg credits with it
  task automatic check_cfg_credits_after_reset(input string what);
    int credit_edges [$];
    int ready_edge;
    ready_edge = 0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge clk_core);
      if (pl_cfg_rdy && ready_edge == 0) ready_edge = edge_number;
      if (pl_cfg_crd) credit_edges.push_back(edge_number);
    end
    if (ready_edge != 6 || credit_edges.size() < 4 || credit_edges[0] != 6 || credit_edges[3] != 9) begin
      fail($sformatf("%s: pl_cfg_rdy seen at edge %0d and pl_cfg_crd at edges %p after the reset, expected 6 and 6 to 9",
                     what, ready_edge, credit_edges));
    end
  endtask

  // A configuration request as the adapter sends it on lp_cfg
  function automatic message_t config_request(input bit write, input bit remote, input logic [15:0] address,
                                              input logic [31:0] value, input logic [7:0] tag);
    message_t request;
    request.header = '0;
    request.data = '0;
    request.header[7:0] = write ? SB_CFG_WR : SB_CFG_RD;
    request.header[15:8] = 8'h3C;
    request.header[31:16] = address;
    request.header[SB_TAG_LSB +: 8] = tag;
    request.header[SB_REMOTE] = remote;
    if (write) begin
      request.header[SB_DATA_PRESENT] = 1'b1;
      request.data[31:0] = value;
    end
    return request;
  endfunction

  // Each reset alone in mid-traffic, and an access right after each
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] partner_scratch;
    logic [511:0] probe;
    message_t request;
    longint request_edge;
    int restarts;
    int remote_before;
    int cut_sent;
    int cut_received;
    power_up();
    bring_up("resets");

    // Core reset 10 ps before an edge with beats flowing, a local read whose completion is cut by the fall of
    // pl_cfg_rdy, and a remote write held after its header on lp_cfg
    $display("case dr12_trdy_at_reset, core reset 10 ps before an edge in the middle of configuration messages both ways");
    traffic(40);
    repeat (20) @(posedge clk_core);
    partner_scratch = partner.scratch;
    remote_before = partner.remote_requests;
    cut_sent = adapter.cfg_cut_sent;
    cut_received = adapter.cfg_cut_received;
    adapter.cfg_pause_word = 2;
    adapter.cfg_send(config_request(0, 0, 16'h0000, '0, 8'hD1));
    request = config_request(1, 1, 16'h0024, 32'h1717_1717, 8'hD2);
    request.header[SB_DATA_LONG] = 1'b1;
    adapter.cfg_send(request);

    // Find the edge that samples the last word of the read
    request_edge = 0;
    while (request_edge == 0) begin
      @(posedge clk_core);
      #(0.3);
      if (adapter.cfg_pending.size() == 1 && adapter.cfg_words_left == 0 && lp_cfg_vld) request_edge = adapter.cycle + 1;
    end

    // Let rst_core_n fall 10 ps before the fourth edge after it. The completion starts at the sixth, where
    // pl_cfg_rdy falls, so its second word is cut.
    repeat (4) @(posedge clk_core);
    #(core_period - 0.010);
    if (!(lp_valid && lp_irdy && pl_trdy)) fail("no beat presented when rst_core_n falls");
    restarts = partner.sideband.restarts_seen;
    open_loss_window(1, 1);
    rst_core_n = 0;
    adapter.in_reset = 1;

    // Check that beats are accepted up to the second edge
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(posedge clk_core);
      #(0.1);
      if (edge_number <= 2 && adapter.last_accept != adapter.cycle) fail($sformatf("no beat accepted at the edge %0d after rst_core_n fell",
                                                                                 edge_number));
      if (edge_number == 4 && adapter.last_accept == adapter.cycle) fail("a beat accepted at the fourth edge after rst_core_n fell");
    end
    #(0.15);
    if (adapter.cfg_cut_sent != cut_sent + 1) fail("the core reset cut no lp_cfg message");
    if (adapter.cfg_cut_received != cut_received + 1) fail("the core reset cut no pl_cfg message");
    adapter.drop_partial_flit();
    adapter.cfg_pause_word = -1;
    adapter.cfg_credit_budget = 1;
    rst_core_n = 1;
    adapter.in_reset = 0;

    // Present a beat in the first cycle after the core reset ends
    probe = random_beat();
    adapter.present(probe);
    fork
      check_cfg_credits_after_reset("core reset");
    join_none
    @(posedge clk_core);
    if (pl_trdy) fail("pl_trdy in the first cycle after the core reset");
    #(0.3);
    adapter.presented = 0;
    adapter.lp_valid = 1'b0;
    adapter.lp_irdy = 1'b0;

    // Give one pl_cfg credit after the reset and send three local reads. One completion comes, because the
    // credits given before the reset are void.
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
    for (int index = 0; index < 3; index++) adapter.cfg_send(config_request(0, 0, 16'h0000, '0, 8'(8'hE0 + index)));
    repeat (200) @(posedge clk_core);
    if (adapter.cfg_received.size() != 1) fail($sformatf("%0d completions on pl_cfg for one credit after the core reset",
                                                         adapter.cfg_received.size()));
    adapter.cfg_credit_budget = -1;
    repeat (100) @(posedge clk_core);
    if (adapter.cfg_received.size() != 3) fail($sformatf("%0d of 3 completions after the credits returned", adapter.cfg_received.size()));
    foreach (adapter.cfg_received[index]) begin
      if (adapter.cfg_received[index].header[SB_TAG_LSB +: 8] != 8'(8'hE0 + index) || adapter.cfg_received[index].data[31:0] != 32'h4C50_4859) begin
        fail($sformatf("completion %0d after the core reset: %h %h", index, adapter.cfg_received[index].header,
                       adapter.cfg_received[index].data));
      end
    end
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
    read_register(16'h0024, value);
    if (value != 0) fail($sformatf("SCRATCH %h after a core reset", value));
    wait_link_active(60000.0, "after core reset");
    close_loss_window();
    if (partner.sideband.restarts_seen == restarts && partner.state_changes == 0) fail("the partner did not see the core reset");
    if (partner.scratch != partner_scratch || partner.remote_requests != remote_before) fail("the cut remote write reached the partner");
    wait_drained(20000.0, "after core reset");

    // Receive reset in Active, 10 ps before a clk_rx edge, while the partner sends without a gap until it stalls
    $display("case rx_reset_in_active, partner sending without a gap");
    traffic(400);
    repeat (60) @(posedge clk_core);
    open_loss_window(0, 1);
    @(posedge clk_rx);
    #(partner_period - 0.010);
    rst_rx_n = 0;
    if (!adapter.receive_reset()) fail("no flit in delivery when rst_rx_n fell");
    wait_rx_edges(3, "receive reset");
    #(0.3);
    rst_rx_n = 1;
    wait_rdi(RDI_RETRAIN, 20000.0, "after the receive reset");
    if (partner.state != LT_ACTIVE || partner.flits.size() == 0) fail("the partner stopped sending before the DUT retrained");
    wait_link_active(60000.0, "after the receive reset");
    close_loss_window();
    wait_drained(20000.0, "after the receive reset");

    // Sideband reset in mid-traffic, and a register read right after it, in test mode, where every
    // synchronized reset follows its pin
    $display("case sideband reset in mid-traffic, test_mode at 1");

    // Raise test_mode 0.3 ns after the clk_core edge, as the resets are driven. In a netlist without
    // delays the test_mode multiplexer of the receive reset status pulses within the step of the change,
    // and a clk_core flop that samples in that step takes the pulse for a receive reset.
    #(0.3);
    test_mode = 1;
    traffic(60);
    repeat (50) @(posedge clk_core);
    open_loss_window(1, 1);
    partner.sideband.allow_cut = 1;
    @(posedge clk_sb);
    #(2.0);
    rst_sb_n = 0;
    repeat (3) @(posedge clk_sb);
    #(2.0);
    rst_sb_n = 1;
    @(posedge clk_core);
    read_register(16'h0000, value);
    if (value != 32'h4C50_4859) fail($sformatf("ID %h read right after the sideband reset", value));
    wait_rdi(RDI_NOP, 20000.0, "after the sideband reset");
    adapter.drop_partial_flit();
    wait_link_active(60000.0, "after the sideband reset");
    close_loss_window();
    wait_drained(20000.0, "after the sideband reset");

    // Lower test_mode away from the edge too
    #(0.3);
    test_mode = 0;
    expect_register(16'h0020, 32'h0, 32'h3, "ERROR after the resets");
  endtask

  // Short bursts, idle and L1, with clk_rx off frequency
  task automatic test_bursts();
    logic [31:0] value;
    power_up();
    bring_up("bursts");

    // Shorten the forwarded clock idle time
    write_register(16'h0018, 32'd5);
    clk_idle_setting = 5;
    expect_register(16'h0018, 32'd5, 32'hFF, "CLK_IDLE");

    // Bursts of one to three flits with idle between
    for (int burst = 0; burst < 24; burst++) begin
      traffic($urandom_range(1, 3));
      wait_drained(5000.0, "burst");
      repeat ($urandom_range(12, 60)) @(posedge clk_core);
    end
    if (clk_idle_checked == 0) fail("the forwarded clock never stopped after a burst");

    // L1, the redundant valid and free-running mode do not depend on the partner clock, so they run only
    // in the run with the fast one
    if (rx_ppm < 0) begin
      expect_register(16'h0020, 32'h0, 32'h3, "ERROR after bursts");
      return;
    end

    // Enter L1 right after a burst
    $display("case burst then L1");
    traffic(2);
    repeat (3) @(posedge clk_core);
    adapter.lp_state_req = RDI_L1;
    wait_rdi(RDI_L1, 20000.0, "L1 entry");
    wait_partner(LT_L1, 5000.0, "L1 entry");
    wait_drained(2000.0, "before L1");
    repeat (100) @(posedge clk_core);
    if (tx_clk_en || pl_stallreq) fail("forwarded clock or stall request in L1");

    // Leave L1 and run bursts again, with the redundant valid
    adapter.lp_state_req = RDI_ACTIVE;
    wait_rdi(RDI_RETRAIN, 5000.0, "L1 exit");
    wait_link_active(60000.0, "L1 exit");
    write_register(16'h0004, 32'h0000_0004);
    traffic(1);
    wait_drained(5000.0, "burst before the valid breaks");
    rx_valid_broken = 1;
    for (int burst = 0; burst < 8; burst++) begin
      traffic($urandom_range(1, 3));
      wait_drained(5000.0, "burst on the redundant valid");
      repeat ($urandom_range(12, 40)) @(posedge clk_core);
    end
    rx_valid_broken = 0;

    // Hold the forwarded clock in free-running mode
    write_register(16'h0004, 32'h0000_0001);
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    if (!tx_clk_en) fail("free-running mode set in CONTROL did not start the stopped forwarded clock within 16 cycles");
    clk_free_run = 1;
    traffic(2);
    wait_drained(5000.0, "free-running");
    repeat (40) @(posedge clk_core);

    // Clear the flag before the write, because the DUT may stop the clock as soon as the write lands
    clk_free_run = 0;
    write_register(16'h0004, 32'h0000_0000);
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    if (tx_clk_en) fail("the forwarded clock still runs 16 cycles after free-running mode was cleared");
    expect_register(16'h0020, 32'h0, 32'h3, "ERROR after bursts");
  endtask

  // An adapter message with a numbered payload
  function automatic message_t adapter_message(input int number, input bit long_data);
    message_t message;
    message.header = '0;
    message.data = '0;
    message.header[7:0] = SB_ADAPTER;
    message.header[15:8] = 8'(number);
    message.header[31:16] = 16'(number * 7);
    message.header[SB_TAG_LSB +: 8] = 8'(number);
    if (long_data) begin
      message.header[SB_DATA_PRESENT] = 1'b1;
      message.header[SB_DATA_LONG] = 1'b1;
      message.data = {32'(number), ~32'(number)};
    end
    return message;
  endfunction

  // Fill the partner's request ring from the adapter and check that the DUT stops at its 16 credits
  task automatic fill_partner_queue(input int count, input string what);
    int arrived;
    $display("%s: partner has received %0d queued messages, taken %0d, returned %0d credits, owes %p, dropped %0d", what,
             partner.sideband.queued_received, partner.sideband.taken, partner.sideband.credits_returned,
             partner.sideband.credits_to_return, partner.sideband.dropped);
    partner.hold_ring[RING_REQUEST] = 1;
    for (int number = 0; number < count; number++) adapter.cfg_send(adapter_message(number, 0));
    repeat (count * 600) begin
      @(posedge clk_core);
      if (partner.sideband.received_in(RING_REQUEST) == RING_ENTRIES[RING_REQUEST]) break;
    end
    repeat (600) @(posedge clk_core);
    if (partner.sideband.received_in(RING_REQUEST) != RING_ENTRIES[RING_REQUEST]) begin
      fail($sformatf("%s: partner request ring holds %0d, expected %0d", what, partner.sideband.received_in(RING_REQUEST),
                     RING_ENTRIES[RING_REQUEST]));
    end
    partner.hold_ring[RING_REQUEST] = 0;
    repeat (count * 500) begin
      @(posedge clk_core);
      if (partner.adapter_messages.size() == count) break;
    end
    arrived = 0;
    foreach (partner.adapter_messages[index]) begin
      message_t expected;
      expected = adapter_message(index, 0);
      if (partner.adapter_messages[index].header != expected.header) fail($sformatf("%s: adapter message %0d arrived as %h", what,
                                                                                 index, partner.adapter_messages[index].header));
      else arrived++;
    end
    if (arrived != count) fail($sformatf("%s: %0d of %0d adapter messages arrived", what, arrived, count));
    $display("%s: DUT stopped at %0d messages, %0d delivered after release", what, RING_ENTRIES[RING_REQUEST], arrived);
    partner.adapter_messages.delete();
  endtask

  // Spend the PHY's pl_cfg credits on local reads, with the adapter giving none, until it holds a number of them
  task automatic spend_cfg_credits(input int keep, input logic [7:0] tag, input string what);
    realtime start;
    adapter.hold_cfg_credits = 1;
    repeat (4) @(posedge clk_core);
    for (int number = adapter.phy_credits; number > keep; number--) adapter.cfg_send(config_request(0, 0, 16'h0000, '0, tag));
    start = $realtime;
    while (adapter.phy_credits > keep && $realtime - start < 2000.0) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    if (adapter.phy_credits != keep) fail($sformatf("%s: the PHY holds %0d pl_cfg credits after the local reads", what, adapter.phy_credits));
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
  endtask

  // Fill the DUT's request ring from the partner and check that the partner's request credits run out
  task automatic fill_dut_queue(input string what);
    int arrived;
    int credits_before;
    int count;

    // Let the PHY keep two pl_cfg credits, so that the request ring fills after two messages
    spend_cfg_credits(2, 8'h72, what);

    // Send more than the PHY's pl_cfg credits and the request ring can take
    count = adapter.phy_credits + RING_ENTRIES[RING_REQUEST] + 4;
    credits_before = partner.sideband.credit_messages;
    for (int number = 0; number < count; number++) partner.sideband.send(adapter_message(number, number % 4 == 0));
    repeat (count * 600) begin
      @(posedge clk_core);
      if (partner.sideband.send_credits[RING_REQUEST] == 0) break;
    end
    repeat (1000) @(posedge clk_core);
    if (partner.sideband.send_credits[RING_REQUEST] != 0 || partner.sideband.waiting_in(RING_REQUEST) == 0) begin
      fail($sformatf("%s: partner holds %0d request credits with %0d queued", what, partner.sideband.send_credits[RING_REQUEST],
                     partner.sideband.waiting_in(RING_REQUEST)));
    end
    adapter.hold_cfg_credits = 0;
    repeat (count * 300) begin
      @(posedge clk_core);
      if (adapter.cfg_received.size() == count) break;
    end
    arrived = 0;
    foreach (adapter.cfg_received[index]) begin
      message_t expected;
      expected = adapter_message(index, index % 4 == 0);
      if (adapter.cfg_received[index].header != expected.header || adapter.cfg_received[index].data != expected.data) begin
        fail($sformatf("%s: message %0d delivered as %h", what, index, adapter.cfg_received[index].header));
      end else begin
        arrived++;
      end
    end
    if (arrived != count) fail($sformatf("%s: %0d of %0d messages delivered on pl_cfg", what, arrived, count));
    repeat (3000) begin
      @(posedge clk_core);
      if (partner.sideband.send_credits == RING_ENTRIES) break;
    end
    if (partner.sideband.send_credits != RING_ENTRIES) fail($sformatf("%s: partner has %p credits back, expected %p", what,
                                                                      partner.sideband.send_credits, RING_ENTRIES));
    if (partner.sideband.credit_messages == credits_before) fail($sformatf("%s: no CREDIT message returned credits", what));
    $display("%s: partner stopped at 0 credits, %0d delivered, %0d CREDIT messages", what, arrived,
             partner.sideband.credit_messages - credits_before);
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
  endtask

  // A local read timed against a partner write to the same register
  task automatic collide(input realtime offset, input logic [31:0] old_value, input logic [31:0] new_value,
                         output logic [31:0] seen, output int latency);
    message_t request;
    bit unsupported;
    realtime sent;
    write_register(16'h0024, old_value);
    repeat (20) @(posedge clk_core);
    request.header = '0;
    request.data = '0;
    request.header[7:0] = SB_CFG_WR;
    request.header[31:16] = 16'h0024;
    request.header[SB_DATA_PRESENT] = 1'b1;
    request.header[SB_REMOTE] = 1'b1;
    request.header[SB_TAG_LSB +: 8] = 8'hEE;
    request.data[31:0] = new_value;
    partner.sideband.send(request);
    sent = $realtime;
    wait (partner.sideband.last_start >= sent && partner.sideband.last_header[7:0] == SB_CFG_WR);
    #(offset - ($realtime - partner.sideband.last_start));
    local_access(0, 16'h0024, '0, seen, unsupported);
    latency = local_latency;

    // Wait for the completion of the partner write so that trials never overlap
    repeat (5000) begin
      @(posedge clk_core);
      if (partner.completions.size() > 0) break;
    end
    if (partner.completions.size() == 0) fail("no completion for the partner write");
    partner.completions.delete();
    partner.completion_stamp.delete();
  endtask

  // Register map, access rules, collisions and full queues
  task automatic test_registers();
    logic [31:0] value;
    bit unsupported;
    int flip;
    int collisions;
    logic [31:0] seen [$];
    int latencies [$];
    int pulses;
    power_up();

    // The adapter asks for Active late, so the DUT enters Active before its transmit side starts, and a
    // retrain pulse in that time must wait for the start
    $display("case retrain before the transmit side starts");
    adapter.lp_state_req = RDI_NOP;
    wait (pl_inband_pres && partner.state == LT_LINKINIT && partner.request_waiting && partner.request_sub == TR_LINKINIT);
    repeat (1500) @(posedge clk_core);
    adapter.lp_state_req = RDI_ACTIVE;
    wait_rdi(RDI_ACTIVE, 5000.0, "late Active");
    write_register(16'h0004, 32'h0000_0100);
    if (dut_transmit_started) fail("the transmit side started before the retrain pulse");
    while (pl_state_sts != RDI_RETRAIN) begin
      @(posedge clk_core);
      #(0.1);
      if (pl_stallreq && partner.state != LT_ACTIVE) fail("pl_stallreq before the partner answered the DUT's LINKINIT");
      if (pl_state_sts != RDI_ACTIVE && pl_state_sts != RDI_RETRAIN) begin
        fail($sformatf("pl_state_sts %h after a retrain pulse in Active", pl_state_sts));
        break;
      end
    end
    if (transmit_starts == 0) fail("the DUT retrained without starting its transmit side");
    bring_up("registers");

    // Reset values
    expect_register(16'h0000, 32'h4C50_4859, '1, "ID");
    expect_register(16'h0004, 32'h0, '1, "CONTROL");
    check_link_registers("registers");
    expect_register(16'h0014, 32'd8000000, '1, "TIMEOUT");
    expect_register(16'h0018, 32'd8, '1, "CLK_IDLE");
    expect_register(16'h001C, 32'h0000_0040, '1, "COMPARE");
    expect_register(16'h0020, 32'h0, '1, "ERROR");
    expect_register(16'h0024, 32'h0, '1, "SCRATCH");
    if (local_latency != 6) fail($sformatf("local read completion %0d cycles after the request, expected 6", local_latency));
    figure_int("cfg_read_latency_cycles", local_latency);

    // A valid word other than the beat marker sets ERROR bit 1 and pulses pl_error once
    $display("case valid pattern error");
    pulses = 0;
    fork
      repeat (400) begin
        @(posedge clk_core);
        if (pl_error) pulses++;
      end
    join_none

    // Keep the forwarded clock running so that the bad word is captured
    partner.free_run = 1;
    repeat (20) @(posedge partner_clk);
    #(0.3);
    rx_valid_fault = 16'h0001;
    @(posedge partner_clk);
    #(0.3);
    rx_valid_fault = '0;
    repeat (20) @(posedge partner_clk);
    partner.free_run = 0;

    // A bad valid word in Active closes the lane buffer until its next flush, so the DUT retrains
    wait_rdi(RDI_RETRAIN, 5000.0, "after a bad valid word");
    wait_link_active(60000.0, "after a bad valid word");

    // Check and clear the error, then run traffic
    expect_register(16'h0020, 32'h2, 32'h7, "ERROR after a bad valid word");
    if (pulses != 1) fail($sformatf("pl_error pulsed %0d times for one bad valid word", pulses));
    write_register(16'h0020, 32'h2);
    expect_register(16'h0020, 32'h0, 32'h7, "ERROR after clearing bit 1");
    traffic(4);
    wait_drained(5000.0, "after the bad valid word");

    // Writable fields, read-only and unnamed bits
    write_register(16'h0024, 32'hDEAD_BEEF);
    expect_register(16'h0024, 32'hDEAD_BEEF, '1, "SCRATCH");
    write_register(16'h0014, 32'hFF12_3456);
    expect_register(16'h0014, 32'h0012_3456, '1, "TIMEOUT");
    write_register(16'h0014, 32'd8000000);
    write_register(16'h001C, 32'hFF05_FC80);
    expect_register(16'h001C, 32'h0005_0080, '1, "COMPARE");
    write_register(16'h001C, 32'h0000_0040);
    write_register(16'h0018, 32'hFFFF_FF10);
    expect_register(16'h0018, 32'h0000_0010, '1, "CLK_IDLE");
    write_register(16'h0018, 32'd8);
    write_register(16'h0004, 32'hFFFF_FEF6);
    expect_register(16'h0004, 32'h0000_0006, '1, "CONTROL");
    write_register(16'h0004, 32'h0);
    write_register(16'h0000, 32'h1234_5678);
    expect_register(16'h0000, 32'h4C50_4859, '1, "ID after a write");
    write_register(16'h0008, 32'hFFFF_FFFF);
    write_register(16'h000C, 32'hFFFF_FFFF);
    write_register(16'h0010, 32'hFFFF_FFFF);
    check_link_registers("read-only registers after writes");

    // Unsupported addresses, with idle cycles between request words
    adapter.cfg_gaps = 1;
    for (int index = 0; index < 5; index++) begin
      logic [15:0] addresses [5];
      logic [15:0] address;
      addresses = '{16'h1024, 16'h0026, 16'h0028, 16'h0064, 16'hFFFC};
      address = addresses[index];
      local_access(0, address, '0, value, unsupported);
      if (!unsupported || value != 0) fail($sformatf("read of %h: unsupported %0d, value %h", address, unsupported, value));
      local_access(1, address, 32'h1111_1111, value, unsupported);
      if (!unsupported) fail($sformatf("write of %h not reported unsupported", address));
    end
    adapter.cfg_gaps = 0;
    expect_register(16'h0024, 32'hDEAD_BEEF, '1, "SCRATCH after unsupported writes");

    // A write without data writes 0
    begin
      message_t request;
      request.header = '0;
      request.data = '1;
      request.header[7:0] = SB_CFG_WR;
      request.header[31:16] = 16'h0024;
      request.header[SB_TAG_LSB +: 8] = 8'h77;
      adapter.cfg_send(request);
      repeat (40) @(posedge clk_core);
      adapter.cfg_received.delete();
      adapter.cfg_received_cycle.delete();
      expect_register(16'h0024, 32'h0, '1, "SCRATCH after a write without data");
    end

    // A message of an unknown code is discarded and its credit returned
    begin
      message_t request;
      request.header = '0;
      request.data = '0;
      request.header[7:0] = 8'h77;
      for (int count = 0; count < 6; count++) adapter.cfg_send(request);
      expect_register(16'h0000, 32'h4C50_4859, '1, "ID after unknown messages");
    end

    // Accesses from the partner, and from the adapter to the partner
    remote_access(0, 16'h0000, '0, value, unsupported);
    if (value != 32'h4C50_4859 || unsupported) fail($sformatf("remote ID read %h", value));
    remote_access(1, 16'h0024, 32'h0BAD_F00D, value, unsupported);
    expect_register(16'h0024, 32'h0BAD_F00D, '1, "SCRATCH after a remote write");
    remote_access(0, 16'h1000, '0, value, unsupported);
    if (!unsupported) fail("remote read of an unsupported address not reported");
    begin
      message_t request;
      realtime start;
      request.header = '0;
      request.data = '0;
      request.header[7:0] = SB_CFG_RD;
      request.header[31:16] = 16'h0024;
      request.header[SB_REMOTE] = 1'b1;
      request.header[SB_TAG_LSB +: 8] = 8'h99;
      adapter.cfg_send(request);
      start = $realtime;
      wait (adapter.cfg_received.size() > 0 || $realtime > start + 10000.0);
      if (adapter.cfg_received.size() == 0) fail("no completion from the partner on pl_cfg");
      else if (adapter.cfg_received[0].data[31:0] != partner.scratch || !adapter.cfg_received[0].header[SB_REMOTE]) begin
        fail($sformatf("completion from the partner %h %h", adapter.cfg_received[0].header, adapter.cfg_received[0].data));
      end
      adapter.cfg_received.delete();
      adapter.cfg_received_cycle.delete();
    end

    // Find by bisection the first offset at which a local read sees a partner write, then sweep a local read
    // across that point. The write lands a little after the end of its data packet, 800 ns after its header
    // starts, so the search runs from 790 to 850 ns.
    $display("case local and remote access on one address");
    begin
      int low;
      int high;
      int latency;
      low = 790;
      high = 850;
      collide(low, 32'h1111_1111, 32'h2222_2222, value, latency);
      if (value != 32'h1111_1111) fail($sformatf("the partner write landed before the search, %0d ns after its header", low));
      collide(high, 32'h1111_1111, 32'h2222_2222, value, latency);
      if (value != 32'h2222_2222) fail($sformatf("the partner write did not land within %0d ns of its header", high));
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        collide(middle, 32'h1111_1111, 32'h2222_2222, value, latency);
        if (value == 32'h2222_2222) high = middle;
        else low = middle;
      end
      flip = high;
    end
    collisions = 0;
    for (int offset = flip - 1; offset <= flip + 1; offset++) begin
      int latency;
      collide(offset, 32'h1111_1111, 32'h2222_2222, value, latency);
      seen.push_back(value);
      latencies.push_back(latency);
      if (latency == 7) begin
        collisions++;
        if (value != 32'h2222_2222) fail("the local read that waited for the partner access saw the old value");
      end else if (latency != 6) begin
        fail($sformatf("local read took %0d cycles", latency));
      end
      if (seen.size() > 1 && seen[seen.size() - 2] == 32'h2222_2222 && value == 32'h1111_1111) fail("read results not in order");
    end
    $display("collision sweep from %0d ns after the partner header: values %p", flip - 1, seen);
    $display("collision sweep: latencies %p", latencies);
    if (collisions != 1) fail($sformatf("%0d local reads met the partner write in one cycle, expected 1", collisions));

    // Retrain through CONTROL with x16 forced on the transmit direction
    $display("case force x16");
    write_register(16'h0004, 32'h0000_0102);
    expect_register(16'h0004, 32'h2, '1, "CONTROL after the retrain pulse");
    wait_rdi(RDI_RETRAIN, 5000.0, "retrain bit");
    wait_link_active(60000.0, "retrain bit");
    if (partner.map_applied.width != WIDTH_LOW || partner.map_sent.width != WIDTH_FULL) begin
      fail($sformatf("force x16: DUT chose %s and the partner %s", partner.map_applied.width.name(), partner.map_sent.width.name()));
    end
    if (pl_lnk_cfg != 3'b010) fail($sformatf("force x16: pl_lnk_cfg %b", pl_lnk_cfg));
    check_link_registers("force x16");

    // Both sides read registers while the adapter withholds its pl_cfg credits, and a retrain runs meanwhile
    $display("case dr13: reads both ways and a retrain while the adapter withholds lp_cfg_crd");
    reads_during_credit_pause(12, 8, 32000.0, "dr13");
    traffic(8);
    wait_drained(10000.0, "registers");
  endtask

  // The adapter reads the partner's SCRATCH and the partner reads the DUT's ID, each many times, while the adapter
  // gives no credit for a long pause. The partner's reads and the retrain must complete within the pause, and the
  // adapter's completions after it.
  task automatic reads_during_credit_pause(input int reads, input int partner_reads, input realtime pause, input string what);
    realtime start;
    int delivered_in_pause;
    bit seen [int];
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
    partner.completions.delete();
    partner.completion_stamp.delete();

    // Let the PHY keep two pl_cfg credits, so that the pause stops completions after two
    spend_cfg_credits(2, 8'h70, what);
    start = $realtime;
    for (int number = 0; number < reads; number++) adapter.cfg_send(config_request(0, 1, 16'h0024, '0, 8'(8'h80 + number)));
    for (int number = 0; number < partner_reads; number++) begin
      message_t request;
      request = config_request(0, 1, 16'h0000, '0, 8'(8'hC0 + number));
      request.header[15:8] = 8'h5D;
      partner.sideband.send(request);
    end

    // Retrain while the rings are busy
    repeat (500) @(posedge clk_core);
    adapter.lp_state_req = RDI_RETRAIN;
    wait_rdi(RDI_RETRAIN, 5000.0, what);
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(pause - ($realtime - start), what);
    $display("%s: link active again %0.1f us into the pause", what, ($realtime - start) / 1000.0);

    // Wait out the pause, checking that the partner's reads complete within it
    while ($realtime - start < pause && partner.completions.size() < partner_reads) @(posedge clk_core);
    $display("%s: %0d of %0d partner reads completed %0.1f us into the pause", what, partner.completions.size(), partner_reads,
             ($realtime - start) / 1000.0);
    if (partner.completions.size() != partner_reads) fail($sformatf("%s: %0d of %0d partner reads completed in the pause", what,
                                                                    partner.completions.size(), partner_reads));
    foreach (partner.completions[index]) begin
      if (partner.completions[index].data[31:0] != 32'h4C50_4859 || partner.completions[index].header[15:8] != 8'h5D) begin
        fail($sformatf("%s: partner read completion %h %h", what, partner.completions[index].header, partner.completions[index].data));
      end
    end
    while ($realtime - start < pause) @(posedge clk_core);
    delivered_in_pause = adapter.cfg_received.size();
    if (delivered_in_pause > 2) fail($sformatf("%s: %0d completions on pl_cfg with two credits", what, delivered_in_pause));
    adapter.hold_cfg_credits = 0;

    // Collect the adapter's completions, in any order
    while ($realtime - start < pause + 40000.0 && adapter.cfg_received.size() < reads) @(posedge clk_core);
    foreach (adapter.cfg_received[index]) begin
      message_t completion;
      int number;
      completion = adapter.cfg_received[index];
      number = int'(completion.header[SB_TAG_LSB +: 8]) - 8'h80;
      if (completion.header[7:0] != SB_CFG_CPL || number < 0 || number >= reads || seen.exists(number) ||
          completion.data[31:0] != partner.scratch) begin
        fail($sformatf("%s: completion %h %h on pl_cfg", what, completion.header, completion.data));
      end
      seen[number] = 1;
    end
    if (seen.size() != reads) fail($sformatf("%s: %0d of %0d completions delivered after the pause", what, seen.size(), reads));
    $display("%s: %0d completions before the end of the pause, %0d after", what, delivered_in_pause, seen.size() - delivered_in_pause);
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
    partner.completions.delete();
    partner.completion_stamp.delete();
  endtask

  // Send a message with a framing fault (0 short header, 1 long header, 2 data packet missing) and a good one after it
  task automatic framing_fault(input int kind, input string what);
    logic [31:0] value;
    int nferror;
    $display("case %s", what);
    nferror = 0;
    fork
      repeat (3000) begin
        @(posedge clk_core);
        if (pl_nferror) nferror++;
      end
    join_none
    case (kind)
      0: partner.sideband.short_packet_once = 1;
      1: partner.sideband.long_packet_once = 1;
      default: partner.sideband.data_missing_once = 1;
    endcase
    partner.sideband.send(adapter_message(1, kind == 2));
    partner.sideband.send(adapter_message(2, 0));
    repeat (2000) @(posedge clk_core);
    read_register(16'h0020, value);
    if (!value[2]) fail($sformatf("ERROR %h after a %s", value, what));
    if (nferror != 1) fail($sformatf("pl_nferror pulsed %0d times for one framing error", nferror));
    if (adapter.cfg_received.size() != 1 || adapter.cfg_received[0].header[15:8] != 8'd2) begin
      fail($sformatf("%0d messages delivered around the %s", adapter.cfg_received.size(), what));
    end
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
    write_register(16'h0020, 32'h4);
    expect_register(16'h0020, 32'h0, 32'h7, "ERROR after clearing");
  endtask

  // Wait until the partner has sent a message of a code and tag whole, and the DUT has had time to queue it
  task automatic wait_partner_sent(input logic [7:0] code, input logic [7:0] tag, input string what);
    realtime start;
    start = $realtime;
    while (!(partner.sideband.last_header[7:0] == code && partner.sideband.last_header[SB_TAG_LSB +: 8] == tag &&
             partner.sideband.out_bits.size() == 0)) begin
      @(posedge clk_core);
      if ($realtime - start > 10000.0) begin
        fail($sformatf("%s: the partner never sent message %h with tag %h", what, code, tag));
        return;
      end
    end
    repeat (100) @(posedge clk_core);
  endtask

  // A completion and an adapter message from the partner wait at their ring heads while the PHY holds no
  // pl_cfg credit, so both become ready in the cycle that the next credit arrives. The router chose when the
  // first of them arrived, so that one goes first, and with the adapter message first no completion waited then.
  task automatic cfg_order(input bit adapter_first, input string what);
    message_t expected [2];
    message_t completion;
    logic [7:0] tag;
    realtime start;
    $display("case %s", what);
    tag = adapter_first ? 8'hB1 : 8'hB2;

    // Leave the PHY no pl_cfg credit
    spend_cfg_credits(0, 8'h71, what);

    // Let a read of the partner's SCRATCH wait at the partner
    partner.hold_ring[RING_REQUEST] = 1;
    adapter.cfg_send(config_request(0, 1, 16'h0024, '0, tag));
    start = $realtime;
    while (partner.sideband.received_in(RING_REQUEST) == 0 && $realtime - start < 5000.0) @(posedge clk_core);
    if (partner.sideband.received_in(RING_REQUEST) == 0) fail($sformatf("%s: the remote read never reached the partner", what));

    // Queue the two messages at the DUT in the order asked
    completion.header = '0;
    completion.data = '0;
    completion.header[7:0] = SB_CFG_CPL;
    completion.header[15:8] = 8'h3C;
    completion.header[SB_TAG_LSB +: 8] = tag;
    completion.header[SB_REMOTE] = 1'b1;
    completion.header[SB_DATA_PRESENT] = 1'b1;
    completion.data[31:0] = partner.scratch;
    if (adapter_first) begin
      partner.sideband.send(adapter_message(8'h31, 0));
      wait_partner_sent(SB_ADAPTER, 8'h31, what);
      partner.hold_ring[RING_REQUEST] = 0;
      wait_partner_sent(SB_CFG_CPL, tag, what);
      expected[0] = adapter_message(8'h31, 0);
      expected[1] = completion;
    end else begin
      partner.hold_ring[RING_REQUEST] = 0;
      wait_partner_sent(SB_CFG_CPL, tag, what);
      partner.sideband.send(adapter_message(8'h32, 0));
      wait_partner_sent(SB_ADAPTER, 8'h32, what);
      expected[0] = completion;
      expected[1] = adapter_message(8'h32, 0);
    end
    if (adapter.cfg_received.size() != 0) fail($sformatf("%s: %0d messages on pl_cfg without a credit", what, adapter.cfg_received.size()));

    // Give credits again and check the order on pl_cfg
    adapter.hold_cfg_credits = 0;
    start = $realtime;
    while (adapter.cfg_received.size() < 2 && $realtime - start < 2000.0) @(posedge clk_core);
    if (adapter.cfg_received.size() != 2) begin
      fail($sformatf("%s: %0d of 2 messages on pl_cfg after the credits returned", what, adapter.cfg_received.size()));
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (adapter.cfg_received[index].header != expected[index].header || adapter.cfg_received[index].data != expected[index].data) begin
          fail($sformatf("%s: pl_cfg message %0d is %h %h, expected %h %h", what, index, adapter.cfg_received[index].header,
                         adapter.cfg_received[index].data, expected[index].header, expected[index].data));
        end
      end
    end
    if (adapter.cfg_received.size() > 0) begin
      string first;
      first = "completion";
      if (adapter.cfg_received[0].header[7:0] == SB_ADAPTER) first = "adapter message";
      $display("%s: pl_cfg delivered the %s first", what, first);
    end
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
  endtask

  // Wait for the next SBINIT message of the DUT and check its code and its EMPTY and LOADED bits
  task automatic expect_sbinit(input logic [7:0] code, input bit empty, input bit loaded, input realtime limit,
                               input string what);
    int count;
    realtime start;
    logic [63:0] header;
    count = partner.sideband.sbinit_log.size();
    start = $realtime;
    while (partner.sideband.sbinit_log.size() == count) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: no SBINIT message from the DUT within %0.0f ns", what, limit));
        return;
      end
    end
    header = partner.sideband.sbinit_log[count];
    if (header[7:0] != code || header[16] != empty || header[17] != loaded) begin
      fail($sformatf("%s: the DUT sent %h, expected code %h with EMPTY %0d and LOADED %0d", what, header, code, empty, loaded));
    end
  endtask

  // Hand an SBINIT message to the DUT and wait until it has been sent whole
  task automatic inject_sbinit(input logic [7:0] code, input bit empty, input bit loaded);
    logic [63:0] header;
    header = '0;
    header[7:0] = code;
    header[16] = empty;
    header[17] = loaded;
    partner.sideband.inject_header.push_back(header);
    while (partner.sideband.inject_header.size() > 0 || partner.sideband.out_bits.size() > 0) @(posedge clk_core);
  endtask

  // The partner keeps its own handshake in FLUSH and steps the DUT with SBINIT messages of its choice. An SBINIT_RSP
  // must count as any SBINIT message does: in WAIT one with EMPTY and LOADED loads the credits and ends in DONE, and
  // in LOADED one with LOADED ends in DONE, as for a partner that stopped retrying first.
  task automatic sbinit_response_only(input bit from_loaded, input string what);
    int received;
    realtime start;
    $display("case %s", what);
    partner.sideband.hold_start = 1;
    power_up();

    // Let the DUT reach WAIT, which its first retry shows
    expect_sbinit(SB_SBINIT_REQ, 1, 0, 2000.0, {what, ", first request"});
    expect_sbinit(SB_SBINIT_REQ, 1, 0, 6000.0, {what, ", first retry"});

    // Answer from LOADED or from DONE
    if (from_loaded) begin
      inject_sbinit(SB_SBINIT_REQ, 1, 0);
      expect_sbinit(SB_SBINIT_REQ, 1, 1, 1000.0, {what, ", request of the load"});
      expect_sbinit(SB_SBINIT_RSP, 1, 1, 1000.0, {what, ", answer in LOADED"});
      inject_sbinit(SB_SBINIT_RSP, 0, 1);
    end else begin
      inject_sbinit(SB_SBINIT_RSP, 1, 1);
      expect_sbinit(SB_SBINIT_REQ, 0, 1, 1000.0, {what, ", request of the load"});
    end

    // Expect PARAM, the first queued message of training, once the DUT is in DONE
    received = partner.sideband.messages_received;
    start = $realtime;
    while (partner.sideband.messages_received == received && $realtime - start < 3000.0) @(posedge clk_core);
    if (partner.sideband.messages_received == received) begin
      fail($sformatf("%s: no queued message from the DUT within 3000 ns", what));
    end else if (partner.sideband.last_received[7:0] != SB_TRAIN_REQ || partner.sideband.last_received[15:8] != TR_PARAM) begin
      fail($sformatf("%s: the first queued message of the DUT is %h, expected PARAM", what, partner.sideband.last_received));
    end
    partner.sideband.hold_start = 0;
  endtask

  // Framing faults and sideband restarts
  task automatic test_sideband();
    // Step the DUT to DONE with SBINIT_RSP alone
    sbinit_response_only(0, "sbinit_response_in_wait");
    sbinit_response_only(1, "sbinit_response_in_loaded");

    power_up();
    bring_up("sideband");
    traffic(4);

    // Order on pl_cfg of a completion and an adapter message that become ready in one cycle
    cfg_order(1, "completion and adapter message ready together, adapter message first");
    cfg_order(0, "completion and adapter message ready together, completion first");

    // Packets of 63 and 70 cycles and a header without its data are framing errors
    framing_fault(0, "short packet");
    framing_fault(1, "long packet");
    framing_fault(2, "missing data packet");

    // A late SBINIT_REQ with LOADED at 1 is answered and restarts nothing
    $display("case late_sbinit_retry");
    begin
      int responses;
      int restarts;
      responses = partner.sideband.sbinit_responses;
      restarts = partner.state_changes;
      partner.sideband.inject_header.push_back(64'h0000_0000_0002_0001);
      repeat (1500) @(posedge clk_core);
      if (partner.sideband.sbinit_responses != responses + 1) fail("no SBINIT_RSP to a late SBINIT_REQ");
      if (pl_state_sts != RDI_ACTIVE || partner.state_changes != restarts) fail("a late SBINIT_REQ restarted the link");
    end

    // Full credits after the framing error and the late retry
    fill_partner_queue(18, "after the late retry");

    // Sideband reset in Active with messages in both queues
    $display("case restart_in_active");
    partner.hold_receive = 1;
    adapter.hold_cfg_credits = 1;
    adapter.cfg_credit_limit = 0;
    for (int number = 0; number < 6; number++) adapter.cfg_send(adapter_message(number, 1));
    for (int number = 0; number < 20; number++) partner.sideband.send(adapter_message(number, 0));
    repeat (1200) @(posedge clk_core);
    open_loss_window(1, 1);
    partner.sideband.allow_cut = 1;
    @(posedge clk_sb);
    #(1.0);
    rst_sb_n = 0;
    repeat (3) @(posedge clk_sb);
    #(1.0);
    rst_sb_n = 1;

    // Stale SBINIT_REQ with EMPTY and LOADED, as built before the restart
    $display("case restart_stale_sbinit");
    partner.sideband.inject_header.push_back(64'h0000_0000_0003_0001);
    partner.hold_receive = 0;
    partner.sideband.clear_transmit();
    adapter.cfg_pending.delete();
    adapter.hold_cfg_credits = 0;
    adapter.cfg_credit_limit = 15;
    wait_rdi(RDI_NOP, 20000.0, "after the sideband restart");
    wait_link_active(60000.0, "after the sideband restart");
    close_loss_window();
    partner.adapter_messages.delete();
    adapter.cfg_received.delete();
    adapter.cfg_received_cycle.delete();
    if (partner.sideband.cuts_seen > 1) fail("more than one cut packet");
    $display("case queues full");
    fill_partner_queue(18, "after the restart");
    $display("case credit_only_return");
    fill_dut_queue("after the restart");
    expect_register(16'h0020, 32'h0, 32'h3, "ERROR after the restart");
    wait_drained(10000.0, "sideband");
  endtask

  // The partner requests a power state, and the adapter asks for L1 once the request has arrived
  task automatic partner_pm_first(input int partner_state, input string what);
    realtime start;
    partner.pm_wanted = partner_state;
    start = $realtime;
    while (!partner.pm_sent && $realtime - start < 5000.0) @(posedge clk_core);
    if (!partner.pm_sent) fail($sformatf("%s: the partner sent no PM request", what));
    repeat (1500) @(posedge clk_core);
    if (pl_state_sts != RDI_ACTIVE || pl_stallreq) fail($sformatf("%s: the DUT acted on the partner's PM request alone", what));
    adapter.lp_state_req = RDI_L1;
    wait_rdi(RDI_L1, 20000.0, what);
    wait_partner(LT_L1, 5000.0, what);
  endtask

  task automatic wait_stallreq(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (!pl_stallreq) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: no pl_stallreq", what));
        return;
      end
    end
  endtask

  // Power state collisions
  task automatic test_power();
    int l1_seen;
    power_up();
    bring_up("power");
    traffic(4);
    wait_drained(5000.0, "power");

    // Both dies ask for L1 together
    $display("case pm_both_at_once");
    @(posedge clk_core);
    adapter.lp_state_req = RDI_L1;
    partner.pm_wanted = 1;
    wait_rdi(RDI_L1, 20000.0, "pm_both_at_once");
    wait_partner(LT_L1, 5000.0, "pm_both_at_once");
    adapter.lp_state_req = RDI_NOP;
    repeat (50) @(posedge clk_core);
    if (pl_clk_req) fail("pl_clk_req in L1 without a partner request");

    // Both leave L1 together
    $display("case retrain_both_at_once, leaving L1");
    adapter.lp_state_req = RDI_ACTIVE;
    partner.retrain_wanted = 1;
    wait_rdi(RDI_RETRAIN, 5000.0, "leaving L1 together");
    wait_link_active(60000.0, "leaving L1 together");
    traffic(2);
    wait_drained(5000.0, "after L1");

    // L2 meets L1
    $display("case pm_l1_meets_l2");
    adapter.lp_state_req = RDI_L2;
    partner.pm_wanted = 1;
    wait_rdi(RDI_L1, 20000.0, "L2 meets L1");
    wait_partner(LT_L1, 5000.0, "L2 meets L1");
    adapter.lp_state_req = RDI_NOP;

    // The partner leaves L1, and the DUT waits for lp_clk_ack
    $display("case partner leaves L1");
    adapter.clk_ack_delay = 20;
    partner.retrain_wanted = 1;
    wait_rdi(RDI_RETRAIN, 10000.0, "partner leaves L1");
    if (adapter.clk_req_in_low_power < 20) fail($sformatf("pl_clk_req held %0d cycles in L1 for a partner request",
                                                          adapter.clk_req_in_low_power));
    adapter.clk_ack_delay = 0;
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, "partner leaves L1");

    // The partner asks for L2 first and its request is kept until the adapter asks for L1
    $display("case partner asks for L2 first");
    partner_pm_first(2, "partner L2 first");
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, "partner L2 first");

    // The partner asks for L1 first, then restarts its sideband in L1, and the DUT waits for lp_clk_ack
    $display("case partner asks for L1 first");
    partner_pm_first(1, "partner L1 first");
    adapter.lp_state_req = RDI_NOP;
    $display("case partner restarts in L1");
    adapter.clk_ack_delay = 20;
    adapter.clk_req_in_low_power = 0;
    partner.reset = 1;
    repeat (4) @(posedge clk_sb);
    partner.reset = 0;
    wait_rdi(RDI_NOP, 20000.0, "partner restarts in L1");
    if (adapter.clk_req_in_low_power < 20) fail($sformatf("pl_clk_req held %0d cycles in L1 for a partner restart",
                                                          adapter.clk_req_in_low_power));
    adapter.clk_ack_delay = 0;
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, "partner restarts in L1");

    // Both ask for L2, and Active leaves it through reset
    $display("case L2");
    adapter.lp_state_req = RDI_L2;
    partner.pm_wanted = 2;
    wait_rdi(RDI_L2, 20000.0, "L2");
    wait_partner(LT_L2, 5000.0, "L2");
    repeat (100) @(posedge clk_core);
    adapter.lp_state_req = RDI_ACTIVE;
    wait_rdi(RDI_NOP, 5000.0, "L2 exit");
    wait_link_active(60000.0, "L2 exit");

    // The partner retrains while the DUT waits for its PM response
    $display("case retrain_meets_pm, DUT asks for L1");
    partner.retrain_on_pm = 1;
    partner.follow_pm = 0;
    adapter.lp_state_req = RDI_L1;
    l1_seen = 0;
    fork
      repeat (20000) begin
        @(posedge clk_core);
        if (pl_state_sts == RDI_L1) l1_seen++;
      end
    join_none
    wait_rdi(RDI_RETRAIN, 20000.0, "retrain meets PM");
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, "retrain meets PM");
    if (l1_seen != 0) fail("the DUT entered L1 although the partner retrained");
    partner.follow_pm = 1;

    // The DUT retrains while the partner waits for its PM response
    $display("case retrain_meets_pm, partner asks for L1");
    partner.trace = 1;
    partner.pm_wanted = 1;
    wait (partner.pm_sent);
    adapter.lp_state_req = RDI_RETRAIN;
    wait_rdi(RDI_RETRAIN, 20000.0, "PM meets retrain");
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, "PM meets retrain");

    // A retrain request from the partner during the stall for L1 wins, and no PM request is sent
    $display("case retrain during the stall");
    begin
      int pm_before;
      realtime start;
      pm_before = partner.pm_requests_received;
      adapter.hold_stallack = 1;
      adapter.lp_state_req = RDI_L1;
      wait_stallreq(5000.0, "retrain during the stall");
      repeat (20) @(posedge clk_core);
      partner.retrain_wanted = 1;
      wait_partner(LT_RETRAIN, 5000.0, "retrain during the stall");
      start = $realtime;
      while (!partner.request_done && $realtime - start < 10000.0) @(posedge clk_core);
      if (!partner.request_done) fail("retrain during the stall: the DUT did not answer RETRAIN while stalling");
      if (pl_state_sts != RDI_ACTIVE) fail($sformatf("retrain during the stall: pl_state_sts %h before lp_stallack", pl_state_sts));
      adapter.hold_stallack = 0;
      wait_rdi(RDI_RETRAIN, 5000.0, "retrain during the stall");
      adapter.lp_state_req = RDI_ACTIVE;
      wait_link_active(60000.0, "retrain during the stall");
      if (partner.pm_requests_received != pm_before) fail("the DUT sent a PM request although a retrain won");
    end

    // Both retrain together in Active with traffic. Each die stops delivering when it leaves Active while
    // the other may still drain its stall, so beats in flight may be lost as in a reset.
    $display("case retrain_both_at_once");
    traffic(4);
    repeat (6) @(posedge clk_core);
    open_loss_window(1, 1);
    adapter.lp_state_req = RDI_RETRAIN;
    partner.retrain_wanted = 1;
    wait_rdi(RDI_RETRAIN, 20000.0, "retrain together");
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, "retrain together");
    close_loss_window();
    traffic(4);
    wait_drained(10000.0, "power");
    if (partner.unexpected_seen != 0) fail("the partner saw unexpected messages");
  endtask

  // Recover from TRAINERROR through Active
  task automatic recover(input string what);
    partner.leave_trainerror = 1;
    partner.never_answer = 8'h00;
    partner.timeout = 0;
    adapter.lp_linkerror = 1'b0;

    // Drop the request first, because only a change to Active ends TRAINERROR
    adapter.lp_state_req = RDI_NOP;
    repeat (4) @(posedge clk_core);
    if (pl_state_sts != RDI_LINKERROR) fail($sformatf("%s: TRAINERROR left without a request for Active", what));
    adapter.lp_state_req = RDI_ACTIVE;
    wait_link_active(60000.0, what);
  endtask

  // Check TRAINERROR and whether the DUT sent ERROR
  task automatic check_trainerror(input int errors_before, input int errors_expected, input string what);
    wait_rdi(RDI_LINKERROR, 50000.0, what);
    repeat (1000) @(posedge clk_core);
    if (pl_state_sts != RDI_LINKERROR || !pl_trainerror || pl_inband_pres) begin
      fail($sformatf("%s: pl_state_sts %h, pl_trainerror %b, pl_inband_pres %b", what, pl_state_sts, pl_trainerror, pl_inband_pres));
    end
    if (partner.sideband.error_messages - errors_before != errors_expected) begin
      fail($sformatf("%s: DUT sent %0d ERROR messages, expected %0d", what, partner.sideband.error_messages - errors_before,
                     errors_expected));
    end
  endtask

  // Short bursts followed by idle with CLK_IDLE at 0, 1 and 12, in x32 and x16. The partner writes the last
  // word of a burst only at the next edge of the forwarded clock, so every burst must drain on its own.
  task automatic clock_after_bursts();
    int idle_values [3] = '{0, 1, 12};
    $display("case forwarded clock after short bursts");
    for (int width_index = 0; width_index < 2; width_index++) begin
      if (width_index == 1) begin
        set_package(0, 3, 9, 30, -1, -1, -1);
        retrain_after_repair("x16 for short bursts");
        if (!tx_x16) fail("short bursts: the DUT did not transmit in x16");
      end
      foreach (idle_values[index]) begin
        write_register(16'h0018, 32'(idle_values[index]));
        clk_idle_setting = idle_values[index];
        for (int burst = 0; burst < 6; burst++) begin
          adapter.send_random(1 + burst % 2);
          wait_drained(2000.0, $sformatf("burst of %0d flits in %s with CLK_IDLE %0d", 1 + burst % 2, tx_x16 ? "x16" : "x32",
                                         idle_values[index]));
          repeat (idle_values[index] + 20 + $urandom_range(0, 10)) @(posedge clk_core);
        end
      end
    end
    set_package(0, -1, -1, -1, -1, -1, -1);
    retrain_after_repair("x32 after short bursts");
    write_register(16'h0018, 32'd5);
    clk_idle_setting = 5;
  endtask

  // Exits from Active without a stall while the adapter sends without gaps: a sideband reset of 2 to 20
  // clk_core cycles or lp_linkerror, on maps with a repair, reversal or x16. The partner passes on whole flits
  // alone, as its lane buffer does, so no transmit beat may be lost and none may differ.
  task automatic exits_with_beats_in_flight();
    int exits;
    int words_after_exits;
    int partial_expected;
    $display("case exit with beats in flight");
    exits = 0;
    words_after_exits = 0;
    partial_expected = partner.receiver.partial_beats_dropped;
    partner.receiver.whole_flits = 1;
    for (int setup = 0; setup < 4; setup++) begin
      string what;
      case (setup)
        0: set_package(0, 5, -1, -1, -1, -1, -1);
        1: set_package(1, 20, 28, -1, -1, -1, -1);
        2: set_package(0, 3, 9, 30, -1, -1, -1);
        default: set_package(1, 1, 6, 11, -1, -1, -1);
      endcase
      retrain_after_repair($sformatf("exit setup %0d", setup));
      what = $sformatf("%s%s, failed lanes %0d %0d", partner.map_applied.width.name(), partner.tx_reversed ? " reversed" : "",
                       partner.map_applied.fail_a, partner.map_applied.fail_b);
      $display("exit: DUT transmit map %s", what);
      if (partner.map_applied.width == WIDTH_FULL && partner.map_applied.fail_a < 0) fail("exit: no repair in the transmit map");

      for (int trial = 0; trial < 6; trial++) begin
        int idle;
        int cycles;
        bit link_error;
        int partial;
        int last_word;
        int tail;
        int exit_at;
        bit valid_seen [128];
        bit clock_seen [128];
        bit active_seen [128];
        idle = (trial % 3 == 0) ? 0 : (trial % 3 == 1) ? 1 : 3;
        link_error = trial % 2;
        write_register(16'h0018, 32'(idle));
        clk_idle_setting = idle;

        // Send without gaps and exit at a random point of the traffic
        adapter.send_random(60);
        repeat (20 + $urandom_range(0, 40)) @(posedge clk_core);
        #($urandom_range(0, 900) / 1000.0);
        cycles = $urandom_range(2, 20);
        if (link_error) begin
          adapter.lp_linkerror = 1'b1;
        end else begin
          partner.sideband.allow_cut = 1;
          rst_sb_n = 0;
        end
        for (int index = 0; index < 128; index++) begin
          @(negedge clk_core);
          if (index == cycles && !link_error) rst_sb_n = 1;
          valid_seen[index] = tx_valid != 0;
          clock_seen[index] = tx_clk_en;
          active_seen[index] = pl_state_sts == RDI_ACTIVE;
        end

        // Judge the words after the exit and the forwarded clock after them
        exit_at = -1;
        last_word = -1;
        for (int index = 0; index < 128; index++) begin
          if (exit_at < 0 && !active_seen[index]) exit_at = index;
          if (valid_seen[index]) last_word = index;
        end
        if (exit_at < 0) begin
          fail($sformatf("exit %0d: the DUT stayed in Active", exits));
        end else if (last_word >= exit_at) begin
          words_after_exits++;
          tail = 0;
          while (last_word + tail + 1 < 128 && clock_seen[last_word + tail + 1]) tail++;
          if (tail < 1 || tail > (idle > 0 ? idle : 1) || last_word + tail + 1 >= 128) begin
            fail($sformatf("exit %0d in %s: tx_clk_en held %0d cycles after the last word, CLK_IDLE %0d", exits, what, tail, idle));
          end
        end

        // The partner never completes the flit of which only some beats were accepted
        partial = adapter.beat_in_flit;
        repeat (partial) void'(adapter.accepted.pop_back());
        partial_expected += partial;
        adapter.drop_partial_flit();
        if (link_error) begin
          recover($sformatf("exit %0d", exits));
        end else begin
          wait_link_active(60000.0, $sformatf("exit %0d", exits));
        end
        partner.sideband.allow_cut = 0;
        wait_drained(20000.0, $sformatf("exit %0d", exits));
        if (partner.receiver.partial_beats_dropped != partial_expected) begin
          fail($sformatf("exit %0d in %s: the partner dropped %0d beats of partial flits, expected %0d", exits, what,
                         partner.receiver.partial_beats_dropped, partial_expected));
          partial_expected = partner.receiver.partial_beats_dropped;
        end
        exits++;
      end
    end
    $display("exit with beats in flight: %0d exits, %0d with words after the exit, %0d beats of partial flits dropped", exits,
             words_after_exits, partial_expected);
    if (words_after_exits == 0) fail("exit: no exit had beats in flight");
    partner.receiver.whole_flits = 0;
    set_package(0, -1, -1, -1, -1, -1, -1);
    retrain_after_repair("x32 after the exits");
    write_register(16'h0018, 32'd8);
    clk_idle_setting = 8;
  endtask

  // Put a bad valid word (16'h0F0E on both valid inputs) on each beat of a flit while the partner sends without
  // gaps. The loss window opens the usual receive margin ahead of the flit that holds it, so a flit stored whole
  // before it and cut by the retrain is only counted, unless +stored is given.
  task automatic valid_error_on_data();
    bit check_stored;
    check_stored = $test$plusargs("stored");
    $display("case valid pattern error on a data word");
    for (int position = 0; position < 4; position++) begin
      int pulses;
      int flit_first;
      int delivered_before;
      int cut_before;
      int stored_lost;
      realtime error_stamp;
      realtime flit_stamp;
      string what;
      what = $sformatf("bad valid word in beat %0d", position);
      pulses = pl_error_pulses;
      for (int flit = 0; flit < 150; flit++) partner.flits.push_back({random_beat(), random_beat(), random_beat(), random_beat()});
      repeat (100 + 7 * position) @(posedge clk_core);

      // Find the word on the lanes and open the loss window at the first beat of its flit
      do begin
        @(posedge partner_clk);
        #(0.3);
      end while (!(partner_tx_valid == 16'h0F0F && (partner.transmitter.beat_count - 1) % 4 == position));
      flit_first = partner.transmitter.sent.size() - 1 - position;
      if (flit_first < 0) begin
        fail($sformatf("%s: the flit already left the sent list", what));
        flit_first = 0;
      end
      flit_stamp = partner.transmitter.sent[flit_first].stamp;
      rx_loss_from = flit_stamp - RX_IN_FLIGHT_CYCLES * core_period;
      rx_loss_to = -1.0;
      rx_dropped.delete();
      rx_valid_flip = 16'h0001;
      delivered_before = adapter.beats_delivered;
      cut_before = adapter.flits_cut;
      error_stamp = $realtime;
      @(posedge partner_clk);
      #(0.3);
      rx_valid_flip = '0;

      // The DUT retrains by itself and traffic resumes
      wait_rdi(RDI_RETRAIN, 5000.0, what);
      $display("%s at %0.1f ns, flit from %0.1f ns: %0d beats delivered and %0d flits cut before Retrain at %0.1f ns", what,
               error_stamp, flit_stamp, adapter.beats_delivered - delivered_before, adapter.flits_cut - cut_before, $realtime);
      wait_link_active(60000.0, what);
      close_loss_window();
      wait_drained(20000.0, what);

      // Count the beats of flits stored whole before the bad word that never reached pl_data
      stored_lost = 0;
      foreach (rx_dropped[index]) if (rx_dropped[index].stamp < flit_stamp) stored_lost++;
      $display("%s: %0d beats of flits sent before it were lost", what, stored_lost);
      if (check_stored && stored_lost > 0) begin
        fail($sformatf("flits stored whole before the bad valid word were lost: %0d beats, %s", stored_lost, what));
      end
      if (pl_error_pulses - pulses != 1) fail($sformatf("%s: pl_error pulsed %0d times", what, pl_error_pulses - pulses));
      expect_register(16'h0020, 32'h2, 32'h7, {"ERROR after a ", what});
      write_register(16'h0020, 32'h2);
    end
    traffic(8);
    wait_drained(10000.0, "after the bad valid words");
  endtask

  // Timeouts, errors and late steps
  task automatic test_errors();
    int errors_before;
    int restart_messages;

    // The partner's response and next request arrive back to back
    $display("case step_back_to_back");
    partner.answer_delay = 1500;
    power_up();
    bring_up("step_back_to_back");
    partner.answer_delay = 0;
    if (partner.unexpected_seen != 0 || partner.errors_received != 0) fail("step_back_to_back: training failed");
    traffic(4);
    wait_drained(5000.0, "step_back_to_back");

    // A partner clock 25% fast overflows the lane buffer, which starts a retrain
    $display("case lane buffer overflow");
    begin
      int pulses;
      pulses = 0;
      fork
        repeat (3000) begin
          @(posedge clk_core);
          if (pl_error) pulses++;
        end
      join_none
      open_loss_window(1, 1);
      partner_period = core_period * 0.8;
      for (int flit = 0; flit < 120; flit++) partner.flits.push_back({random_beat(), random_beat(), random_beat(), random_beat()});
      wait_rdi(RDI_RETRAIN, 5000.0, "overflow");
      partner_period = core_period * (1.0 + rx_ppm / 1.0e6);
      if (pulses == 0) fail("no pl_error pulse for the overflow");
      wait_link_active(60000.0, "after the overflow");
      close_loss_window();
      wait_drained(20000.0, "after the overflow");
      expect_register(16'h0020, 32'h1, 32'h7, "ERROR after the overflow");
      write_register(16'h0020, 32'h1);
      expect_register(16'h0020, 32'h0, 32'h7, "ERROR after clearing bit 0");
    end

    // The partner restarts its sideband in Active while adapter messages wait in the DUT's transmit queue,
    // and again during the training that follows. The restart flushes the queue, so none of the messages
    // that were left reaches the partner afterwards.
    $display("case sbinit_done_in_reset, adapter messages queued");
    partner.adapter_messages.delete();
    for (int number = 0; number < 8; number++) adapter.cfg_send(adapter_message(number, 1));
    begin
      realtime start;
      start = $realtime;
      while (partner.adapter_messages.size() == 0 && $realtime - start < 5000.0) @(posedge clk_core);
      if (partner.adapter_messages.size() == 0) fail("no adapter message reached the partner before its restart");
    end
    partner.reset = 1;
    repeat (4) @(posedge clk_sb);
    partner.reset = 0;
    restart_messages = partner.adapter_messages.size();
    wait_rdi(RDI_NOP, 20000.0, "partner restart");
    wait_partner(LT_MBINIT_REPAIR, 30000.0, "partner restart");
    $display("case sideband restart during training");
    partner.reset = 1;
    repeat (4) @(posedge clk_sb);
    partner.reset = 0;
    begin
      realtime start;
      start = $realtime;
      while (pl_phyinrecenter && $realtime - start < 5000.0) @(posedge clk_core);
      if (pl_phyinrecenter) fail("the DUT stayed in training after the partner restarted");
    end
    wait_link_active(60000.0, "partner restart");
    if (partner.adapter_messages.size() != restart_messages) begin
      fail($sformatf("%0d adapter messages from before the partner restart reached it afterwards",
                     partner.adapter_messages.size() - restart_messages));
    end
    $display("partner restart: %0d of 8 queued adapter messages arrived before the restart and %0d after", restart_messages,
             partner.adapter_messages.size() - restart_messages);
    partner.adapter_messages.delete();

    // Both dies time out in the lane ID step
    $display("case error_both_dies");
    write_register(16'h0014, 32'd4000);
    expect_register(16'h0014, 32'd4000, '1, "TIMEOUT");
    partner.timeout = 4000;
    partner.never_answer = TR_LANEID_RESULT;
    partner.leave_trainerror = 0;
    errors_before = partner.sideband.error_messages;
    adapter.lp_state_req = RDI_RETRAIN;
    wait_rdi(RDI_RETRAIN, 20000.0, "error_both_dies");
    adapter.lp_state_req = RDI_NOP;
    check_trainerror(errors_before, 1, "error_both_dies");
    wait_partner(LT_TRAINERROR, 1000.0, "error_both_dies");
    write_register(16'h0014, 32'd8000000);

    // Train again toward a partner that never answers the DUT's LINKINIT. The DUT waits in Active without
    // transmitting until the timeout, which is shortened once it is there.
    $display("case linkinit_timeout");
    begin
      int starts;
      starts = transmit_starts;
      partner.never_answer = TR_LINKINIT;
      partner.timeout = 0;
      partner.leave_trainerror = 1;
      adapter.lp_state_req = RDI_NOP;
      repeat (4) @(posedge clk_core);
      adapter.lp_state_req = RDI_ACTIVE;
      wait_rdi(RDI_ACTIVE, 60000.0, "linkinit_timeout");
      partner.leave_trainerror = 0;
      errors_before = partner.sideband.error_messages;
      write_register(16'h0014, 32'd4000);
      check_trainerror(errors_before, 1, "linkinit_timeout");
      if (transmit_starts != starts) fail("linkinit_timeout: pl_trdy rose without the LINKINIT response");
      wait_partner(LT_TRAINERROR, 1000.0, "linkinit_timeout");
      write_register(16'h0014, 32'd8000000);
      recover("after linkinit_timeout");
    end

    // ERROR from the partner in Active
    $display("case ERROR received");
    adapter.lp_state_req = RDI_NOP;
    partner.leave_trainerror = 0;
    errors_before = partner.sideband.error_messages;
    partner.train_error(1, "bench request");
    check_trainerror(errors_before, 0, "ERROR received");
    recover("after ERROR received");

    // A request that Active does not expect
    $display("case unexpected message");
    adapter.lp_state_req = RDI_NOP;
    partner.leave_trainerror = 0;
    errors_before = partner.sideband.error_messages;
    partner.sideband.send(train_message(SB_TRAIN_REQ, TR_TRAIN_APPLY, '0, '0, 0));
    check_trainerror(errors_before, 1, "unexpected message");
    recover("after the unexpected message");

    // Three failed lanes in each half leave no lane map in a retrain
    $display("case no lane map");
    set_package(0, 1, 6, 11, -1, -1, -1);
    fail_outbound[20] = 1'b1;
    fail_outbound[25] = 1'b1;
    fail_outbound[30] = 1'b1;
    partner.leave_trainerror = 0;
    errors_before = partner.sideband.error_messages;
    start_retrain("no lane map");
    adapter.lp_state_req = RDI_NOP;
    check_trainerror(errors_before, 1, "no lane map");
    set_package(0, 0, 2, -1, -1, -1, -1);
    recover("after no lane map");
    check_maps(WIDTH_FULL, WIDTH_FULL, "after no lane map");
    traffic(4);
    wait_drained(5000.0, "errors");

    // The adapter reports a link error. The run ends in TRAINERROR, because the cases above leave it already.
    $display("case lp_linkerror");
    partner.leave_trainerror = 0;
    errors_before = partner.sideband.error_messages;
    adapter.lp_linkerror = 1'b1;
    check_trainerror(errors_before, 1, "lp_linkerror");
    if (pl_state_sts != RDI_LINKERROR) fail("lp_linkerror with Active requested left TRAINERROR");
  endtask

  // Pulse the receive reset for three clk_rx edges
  task automatic pulse_rx_reset();
    #(0.3);
    rst_rx_n = 0;
    wait_rx_edges(3, "receive reset");
    #(0.3);
    rst_rx_n = 1;
  endtask

  // Receive resets in the first cycles of Active, while the flush that the entry started still runs. Each must
  // start a retrain. Where none starts, the adapter retrains, so that the next case begins from Active.
  // +first and +last choose the edges after entry at which rst_rx_n falls, and +second adds a second reset
  // that falls that many edges after the first rises.
  task automatic test_rx_reset_at_entry();
    int first = 0;
    int last = 6;
    int second = -1;
    realtime start;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("second=%d", second));
    power_up();
    bring_up("rx_reset_at_entry");
    for (int offset = first; offset <= last; offset++) begin
      $display("case rx_reset_at_entry, rst_rx_n falls %0d edges after Active, second reset %0d edges later", offset, second);
      start_retrain("rx_reset_at_entry");
      wait_rdi(RDI_ACTIVE, 60000.0, "rx_reset_at_entry");
      repeat (offset) @(posedge clk_core);
      pulse_rx_reset();
      if (second >= 0) begin
        repeat (second) @(posedge clk_core);
        pulse_rx_reset();
      end

      // Wait for the retrain, or start one from the adapter
      start = $realtime;
      while (pl_state_sts == RDI_ACTIVE && $realtime - start < 5000.0) @(posedge clk_core);
      if (pl_state_sts == RDI_ACTIVE) begin
        fail($sformatf("no retrain after a receive reset %0d edges after Active", offset));
        start_retrain("rx_reset_at_entry recovery");
      end else begin
        $display("rx_reset_at_entry: pl_state_sts %h %0.1f ns after the last reset rose", pl_state_sts, $realtime - start);
      end
      wait_link_active(60000.0, "rx_reset_at_entry");
      traffic(8);
      wait_drained(20000.0, "rx_reset_at_entry");
    end
  endtask

  // Forwarded clock after the last word of short bursts
  task automatic test_clock_tail();
    power_up();
    bring_up("clock_tail");
    clock_after_bursts();
    traffic(4);
    wait_drained(5000.0, "clock_tail");
  endtask

  // Exits from Active without a stall with beats in flight
  task automatic test_exits();
    power_up();
    bring_up("exits");
    exits_with_beats_in_flight();
    traffic(4);
    wait_drained(5000.0, "exits");
  endtask

  // Valid-pattern errors on data words while the partner sends
  task automatic test_valid_errors();
    power_up();
    bring_up("valid_errors");
    valid_error_on_data();
  endtask

  // Faults at the ports in one run, to stay within the bench's twelve signed-off runs
  task automatic test_port_faults();
    power_up();
    bring_up("port_faults");
    clock_after_bursts();
    valid_error_on_data();
    exits_with_beats_in_flight();
    traffic(4);
    wait_drained(5000.0, "port_faults");
  endtask

  // Run the test named by the plusargs. Each test has an initial block of its own, because Verilator inlines
  // every task into the block that calls it, and a single block that called every test took over ten minutes
  // to compile. The protocol test runs power and then errors.
  bit test_done = 0;
  bit power_done = 0;

  initial begin wait (settings_ready); if (test_name == "workload") begin test_workload(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "repair") begin test_repair(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "degrade") begin test_degrade(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "resets") begin test_resets(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "bursts") begin test_bursts(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "registers") begin test_registers(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "sideband") begin test_sideband(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "rx_reset_at_entry") begin test_rx_reset_at_entry(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "clock_tail") begin test_clock_tail(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "exits") begin test_exits(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "valid_errors") begin test_valid_errors(); test_done = 1; end end
  initial begin wait (settings_ready); if (test_name == "port_faults") begin test_port_faults(); test_done = 1; end end

  initial begin
    wait (settings_ready);
    if (test_name inside {"power", "protocol"}) begin
      test_power();
      power_done = 1;
      if (test_name == "power") test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name inside {"errors", "protocol"}) begin
      if (test_name == "protocol") wait (power_done);
      test_errors();
      test_done = 1;
    end
  end

  // End the run once its test is done
  initial begin
    wait (settings_ready);
    if (test_name inside {"workload", "repair", "degrade", "resets", "bursts", "registers", "sideband", "power", "errors",
                          "protocol", "rx_reset_at_entry", "clock_tail", "exits", "valid_errors", "port_faults"}) begin
      wait (test_done);
    end else begin
      fail({"unknown test ", test_name});
    end
    finish_run();
  end

endmodule
