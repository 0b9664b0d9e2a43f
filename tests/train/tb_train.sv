// Training unit testbench

`timescale 1ns / 1ps

module tb_train;
  import lphy_pkg::*;

  localparam int LATENCY = 100;
  localparam int SBINIT_DELAY = 400;
  localparam logic [23:0] TEST_TIMEOUT = 24'd200000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Per-die ports
  logic rst_n [2];
  logic [3:0] lp_state_req [2];
  logic [3:0] pl_state_sts [2];
  logic lp_linkerror [2];
  logic pl_inband_pres [2];
  logic pl_error [2];
  logic pl_cerror [2];
  logic pl_nferror [2];
  logic pl_trainerror [2];
  logic pl_phyinrecenter [2];
  logic pl_stallreq [2];
  logic lp_stallack [2];
  logic [2:0] pl_speedmode [2];
  logic [2:0] pl_lnk_cfg [2];
  logic pl_clk_req [2];
  logic lp_clk_ack [2];
  logic lp_wake_req [2];
  logic pl_wake_ack [2];
  logic sbinit_start [2];
  logic sbinit_done [2];
  logic msg_out_vld [2];
  logic msg_out_rdy [2];
  logic [127:0] msg_out [2];
  logic msg_in_vld [2];
  logic [127:0] msg_in [2];
  logic [23:0] timeout [2];
  logic force_x16 [2];
  logic retrain [2];
  logic [3:0] state [2];
  logic [1:0] tx_mode [2];
  logic tx_accept [2];
  logic tx_reseed [2];
  logic tx_clk_run [2];
  logic tx_empty [2];
  logic [1:0] tx_width [2];
  logic tx_reversed [2];
  logic [5:0] tx_fail_a [2];
  logic tx_fail_a_vld [2];
  logic [5:0] tx_fail_b [2];
  logic tx_fail_b_vld [2];
  logic [1:0] rx_width [2];
  logic [5:0] rx_fail_a [2];
  logic rx_fail_a_vld [2];
  logic [5:0] rx_fail_b [2];
  logic rx_fail_b_vld [2];
  logic rx_deliver [2];
  logic rx_reseed [2];
  logic rx_ready [2];
  logic rx_reset_seen [2];
  logic rx_overflow [2];
  logic rx_valid_error [2];
  logic sb_link_error [2];
  logic compare_start [2];
  logic compare_phase [2];
  logic compare_done [2];
  logic [33:0] compare_fail [2];
  logic laneid_start [2];
  logic laneid_done [2];
  logic [33:0] laneid_match [2];
  logic [33:0] laneid_swap [2];

  // Die 0 compares in one phase, die 1 in two
  for (genvar d = 0; d < 2; d++) begin : g_die
    lphy_train #(
      .COMPARE_LANES(d == 0 ? 34 : 17)
    ) u_train (
      .clk(clk),
      .rst_n(rst_n[d]),
      .lp_state_req(lp_state_req[d]),
      .pl_state_sts(pl_state_sts[d]),
      .lp_linkerror(lp_linkerror[d]),
      .pl_inband_pres(pl_inband_pres[d]),
      .pl_error(pl_error[d]),
      .pl_cerror(pl_cerror[d]),
      .pl_nferror(pl_nferror[d]),
      .pl_trainerror(pl_trainerror[d]),
      .pl_phyinrecenter(pl_phyinrecenter[d]),
      .pl_stallreq(pl_stallreq[d]),
      .lp_stallack(lp_stallack[d]),
      .pl_speedmode(pl_speedmode[d]),
      .pl_lnk_cfg(pl_lnk_cfg[d]),
      .pl_clk_req(pl_clk_req[d]),
      .lp_clk_ack(lp_clk_ack[d]),
      .lp_wake_req(lp_wake_req[d]),
      .pl_wake_ack(pl_wake_ack[d]),
      .sbinit_start(sbinit_start[d]),
      .sbinit_done(sbinit_done[d]),
      .msg_out_vld(msg_out_vld[d]),
      .msg_out_rdy(msg_out_rdy[d]),
      .msg_out(msg_out[d]),
      .msg_in_vld(msg_in_vld[d]),
      .msg_in(msg_in[d]),
      .timeout(timeout[d]),
      .force_x16(force_x16[d]),
      .retrain(retrain[d]),
      .state(state[d]),
      .tx_mode(tx_mode[d]),
      .tx_accept(tx_accept[d]),
      .tx_reseed(tx_reseed[d]),
      .tx_clk_run(tx_clk_run[d]),
      .tx_empty(tx_empty[d]),
      .tx_width(tx_width[d]),
      .tx_reversed(tx_reversed[d]),
      .tx_fail_a(tx_fail_a[d]),
      .tx_fail_a_vld(tx_fail_a_vld[d]),
      .tx_fail_b(tx_fail_b[d]),
      .tx_fail_b_vld(tx_fail_b_vld[d]),
      .rx_width(rx_width[d]),
      .rx_fail_a(rx_fail_a[d]),
      .rx_fail_a_vld(rx_fail_a_vld[d]),
      .rx_fail_b(rx_fail_b[d]),
      .rx_fail_b_vld(rx_fail_b_vld[d]),
      .rx_deliver(rx_deliver[d]),
      .rx_reseed(rx_reseed[d]),
      .rx_ready(rx_ready[d]),
      .rx_reset_seen(rx_reset_seen[d]),
      .rx_overflow(rx_overflow[d]),
      .rx_valid_error(rx_valid_error[d]),
      .sb_link_error(sb_link_error[d]),
      .compare_start(compare_start[d]),
      .compare_phase(compare_phase[d]),
      .compare_done(compare_done[d]),
      .compare_fail(compare_fail[d]),
      .laneid_start(laneid_start[d]),
      .laneid_done(laneid_done[d]),
      .laneid_match(laneid_match[d]),
      .laneid_swap(laneid_swap[d])
    );
  end

  // Test configuration of each receive direction (die d receives from the other)
  logic reversed_wiring [2];
  logic [33:0] laneid_failures [2];
  logic [33:0] compare_failures [2];
  int errors = 0;
  longint cycle = 0;
  string test;
  logic trace = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    $display("FAIL %0d: %s", cycle, text);
    errors++;
  endtask

  // Sideband: SBINIT handshake, message flight and delivery
  typedef struct {
    logic [127:0] message;
    longint due;
  } flight_t;

  flight_t flight [2][$];
  logic session_up = 1'b0;
  longint restart_at = 0;
  longint session_ready_at = 0;
  logic start_q [2];
  int burst = 0;
  int back_to_back = 0;
  int stale_pm = 0;
  int retrain_in_stall = 0;
  logic last_was_rsp [2];

  // A PM request of die 1 can be held in flight and delivered at a chosen cycle
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [7:0] SUB_L1 = 8'h09;
  localparam logic [7:0] SUB_L2 = 8'h0A;
  bit hold_pm = 1'b0;
  bit pm_held = 1'b0;
  longint pm_due = NEVER;
  longint pm_delivered_at = -1;
  longint own_pm_at = -1;
  int pm_answers = 0;

  task automatic sideband_restart();
    session_up = 1'b0;
    sbinit_done[0] = 1'b0;
    sbinit_done[1] = 1'b0;
    flight[0].delete();
    flight[1].delete();
  endtask

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      start_q[d] <= sbinit_start[d];

      // A rising sbinit_start restarts a completed session after the clk_sb crossing,
      // and the partner follows
      if (sbinit_start[d] && !start_q[d] && session_up) begin
        restart_at = cycle + 20;
      end
    end
    if (restart_at != 0 && cycle >= restart_at) begin
      restart_at = 0;
      sideband_restart();
    end

    // Both dies in SBINIT complete the handshake after a while
    if (!session_up && sbinit_start[0] && sbinit_start[1]) begin
      if (session_ready_at == 0) begin
        session_ready_at = cycle + SBINIT_DELAY;
      end else if (cycle >= session_ready_at) begin
        session_up = 1'b1;
        session_ready_at = 0;
        sbinit_done[0] <= 1'b1;
        sbinit_done[1] <= 1'b1;
      end
    end

    for (int d = 0; d < 2; d++) begin
      msg_in_vld[d] <= 1'b0;

      // Accept a message from training
      if (msg_out_vld[d] && msg_out_rdy[d]) begin
        flight_t entry;
        longint due;
        due = cycle + LATENCY;
        if (burst != 0) begin
          due = ((due + burst - 1) / burst) * burst;
        end
        entry.message = msg_out[d];
        entry.due = due;
        if (hold_pm && d == 1 && msg_out[d][7:0] == SB_TRAIN_REQ && msg_out[d][15:8] inside {SUB_L1, SUB_L2}) begin
          entry.due = -1;
          pm_held = 1'b1;
        end
        flight[d].push_back(entry);

        // Note when die 0 sends its own PM request and answers the partner's
        if (d == 0 && msg_out[d][15:8] inside {SUB_L1, SUB_L2}) begin
          if (msg_out[d][7:0] == SB_TRAIN_REQ && own_pm_at < 0) begin
            own_pm_at = cycle;
          end
          if (msg_out[d][7:0] == SB_TRAIN_RSP) begin
            pm_answers++;
          end
        end
      end

      // Deliver one message a cycle once it is due
      if (flight[1 - d].size() != 0 && sbinit_done[d]
          && (flight[1 - d][0].due < 0 ? pm_due : flight[1 - d][0].due) <= cycle) begin
        if (flight[1 - d][0].due < 0) begin
          pm_delivered_at = cycle;
        end
        if (trace) begin
          $display("%0d: die %0d gets %s %h info %h", cycle, d,
                   flight[1 - d][0].message[0] ? "RSP" : "REQ", flight[1 - d][0].message[15:8],
                   flight[1 - d][0].message[31:16]);
        end
        msg_in_vld[d] <= 1'b1;
        msg_in[d] <= flight[1 - d][0].message;
        if (last_was_rsp[d] && flight[1 - d][0].message[7:0] == SB_TRAIN_REQ) begin
          back_to_back++;
        end
        last_was_rsp[d] <= flight[1 - d][0].message[7:0] == SB_TRAIN_RSP;

        // Count the collisions that the retrain test must reach
        if (flight[1 - d][0].message[15:0] == {8'h09, SB_TRAIN_REQ} && state[d] == LT_RETRAIN) begin
          stale_pm++;
        end
        if (flight[1 - d][0].message[15:0] == {8'h0B, SB_TRAIN_REQ} && state[d] == LT_ACTIVE && pl_stallreq[d]) begin
          retrain_in_stall++;
        end
        void'(flight[1 - d].pop_front());
      end else begin
        last_was_rsp[d] <= 1'b0;
      end
    end
  end

  // The router takes messages only while sbinit_done is 1, with an occasional stall
  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      msg_out_rdy[d] <= sbinit_done[d] && (($urandom % 4) != 0);
    end
  end

  // Lane checks of each receiver
  int laneid_count [2];
  logic laneid_armed [2];
  int compare_count [2];
  logic compare_armed [2];
  logic compare_reseeded [2];
  logic compare_phase_q [2];
  int tx_idle_count [2];

  function automatic logic [33:0] phase_lanes(input int d, input logic phase);
    logic [33:0] lanes;
    int split;
    split = d == 0 ? 34 : 17;
    for (int p = 0; p < 34; p++) begin
      lanes[p] = phase ? p >= split : p < split;
    end
    return lanes;
  endfunction

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      int p;
      p = 1 - d;
      laneid_done[d] <= 1'b0;
      compare_done[d] <= 1'b0;

      // Lane ID needs 16 cycles of lane IDs from the partner after the start
      if (laneid_start[d]) begin
        if (!rx_ready[d]) begin
          fail($sformatf("die %0d started the lane ID check without rx_ready", d));
        end
        laneid_armed[d] <= 1'b1;
        laneid_count[d] <= 0;
      end else if (laneid_armed[d] && tx_mode[p] == TXMODE_LANEID) begin
        laneid_count[d] <= laneid_count[d] + 1;
        if (laneid_count[d] == 15) begin
          laneid_armed[d] <= 1'b0;
          laneid_done[d] <= 1'b1;
          laneid_match[d] <= reversed_wiring[d] ? 34'd0 : ~laneid_failures[d];
          laneid_swap[d] <= reversed_wiring[d] ? ~laneid_failures[d] : 34'd0;
        end
      end

      // Compare needs a reseed and then 32 pattern cycles from the partner
      if (compare_start[d]) begin
        compare_armed[d] <= 1'b1;
        compare_count[d] <= 0;
        compare_reseeded[d] <= 1'b0;
        compare_phase_q[d] <= compare_phase[d];
        if (tx_mode[p] != TXMODE_IDLE) begin
          fail($sformatf("die %0d started a compare while the partner was not idle", d));
        end
      end else if (compare_armed[d]) begin
        if (tx_reseed[p]) begin
          compare_reseeded[d] <= 1'b1;
        end
        if (tx_mode[p] == TXMODE_PATTERN) begin
          if (!compare_reseeded[d]) begin
            fail($sformatf("die %0d sent a pattern without a reseed", p));
          end
          if (tx_reversed[p] != reversed_wiring[d]) begin
            fail($sformatf("die %0d sent a pattern with the wrong reversal", p));
          end
          compare_count[d] <= compare_count[d] + 1;
          if (compare_count[d] == 31) begin
            compare_armed[d] <= 1'b0;
            compare_done[d] <= 1'b1;
            compare_fail[d] <= compare_failures[d] & phase_lanes(d, compare_phase_q[d]);
          end
        end
      end

      // Transmit pipeline empties a few cycles after accept falls
      tx_idle_count[d] <= tx_accept[d] ? 0 : (tx_idle_count[d] < 8 ? tx_idle_count[d] + 1 : 8);
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_empty
    assign tx_empty[d] = tx_idle_count[d] >= 5;
  end

  // Adapter handshakes
  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      lp_stallack[d] <= pl_stallreq[d];
      lp_clk_ack[d] <= pl_clk_req[d];
    end
  end

  // Forwarded clock must run in the training states and in ACTIVE until the
  // transmit side starts, which falls in the cycle of tx_reseed
  logic stallack_q [2];
  int error_pulses [2] = '{0, 0};
  logic live_q [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      logic live;
      stallack_q[d] <= lp_stallack[d] && pl_stallreq[d];
      live = (live_q[d] || tx_reseed[d]) && state[d] inside {LT_LINKINIT, LT_ACTIVE};
      live_q[d] <= live && rst_n[d];
      if (rst_n[d]) begin
        if (tx_clk_run[d] != (state[d] inside {LT_MBINIT_PARAM, LT_MBINIT_LANEID, LT_MBINIT_REPAIR,
                                               LT_MBTRAIN, LT_LINKINIT, LT_RETRAIN}
                              || (state[d] == LT_ACTIVE && !live))) begin
          fail($sformatf("die %0d tx_clk_run %0d in state %0d", d, tx_clk_run[d], state[d]));
        end
        if (tx_accept[d] && (pl_state_sts[d] != RDI_ACTIVE || stallack_q[d])) begin
          fail($sformatf("die %0d accepts outside Active or after the stall acknowledge", d));
        end
        if (pl_error[d]) begin
          error_pulses[d]++;
        end
        if (pl_nferror[d] || pl_cerror[d]) begin
          fail($sformatf("die %0d reported a sideband or correctable error", d));
        end
      end
    end
  end

  // RDI status by training state, Retrain in the mainband states only after RETRAIN
  logic retraining [2] = '{1'b0, 1'b0};
  logic [3:0] status_state_q [2] = '{LT_RESET, LT_RESET};
  int status_errors = 0;

  function automatic logic [3:0] expected_status(input logic [3:0] lt, input logic again);
    case (lt)
      LT_RESET, LT_SBINIT: return RDI_RESET;
      LT_ACTIVE: return RDI_ACTIVE;
      LT_L1: return RDI_L1;
      LT_L2: return RDI_L2;
      LT_RETRAIN: return RDI_RETRAIN;
      LT_TRAINERROR: return RDI_LINKERROR;
      default: return again ? RDI_RETRAIN : RDI_RESET;
    endcase
  endfunction

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      logic [3:0] want;
      if (!rst_n[d] || state[d] inside {LT_RESET, LT_TRAINERROR, LT_ACTIVE}) begin
        retraining[d] = 1'b0;
      end
      if (state[d] == LT_RETRAIN) begin
        retraining[d] = 1'b1;
      end
      want = expected_status(state[d], retraining[d]);

      // The first cycle of ACTIVE still shows the status of LINKINIT
      if (rst_n[d] && pl_state_sts[d] != want && !(state[d] == LT_ACTIVE && status_state_q[d] == LT_LINKINIT)) begin
        status_errors++;
        if (status_errors <= 5) begin
          fail($sformatf("die %0d pl_state_sts %h in state %0d, expected %h", d, pl_state_sts[d], state[d], want));
        end
      end
      status_state_q[d] <= state[d];
    end
  end

  // Split start of the two directions at LINKINIT. The response to a die's own
  // LINKINIT reaches training on msg_in and starts its transmit side two cycles later.
  localparam int START_DELAY = 2;

  longint start_due [2] = '{-1, -1};
  logic started [2] = '{1'b0, 1'b0};
  logic delivered [2] = '{1'b0, 1'b0};
  logic rx_reseed_q [2] = '{1'b0, 1'b0};
  logic rx_deliver_q [2] = '{1'b0, 1'b0};
  logic tx_accept_q [2] = '{1'b0, 1'b0};
  logic answer_shown_q [2] = '{1'b0, 1'b0};
  logic [3:0] status_q [2] = '{RDI_RESET, RDI_RESET};
  logic [3:0] state_q [2] = '{LT_RESET, LT_RESET};
  int start_in_linkinit = 0;
  int start_in_active = 0;
  int held_while_waiting = 0;

  function automatic logic is_linkinit_rsp(input logic [127:0] message);
    return message[7:0] == SB_TRAIN_RSP && message[15:8] == 8'h08;
  endfunction

  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      int p;
      logic answer_shown;
      p = 1 - d;
      answer_shown = msg_out_vld[d] && is_linkinit_rsp(msg_out[d]);
      if (!rst_n[d]) begin
        start_due[d] = -1;
        started[d] = 1'b0;
      end else begin

        // Mark the partner delivering from rx_deliver until its next LINKINIT, because
        // it may already have retrained when the response arrives
        if (state[p] == LT_LINKINIT) begin
          delivered[p] = 1'b0;
        end
        if (rx_deliver[p]) begin
          delivered[p] = 1'b1;
        end

        // Check the receive start against the presented answer
        if (rx_reseed[d] && !(answer_shown && !answer_shown_q[d])) begin
          fail($sformatf("die %0d pulsed rx_reseed without presenting its LINKINIT answer", d));
        end
        if (rx_reseed[d] && (rx_deliver[d] || pl_state_sts[d] == RDI_ACTIVE)) begin
          fail($sformatf("die %0d was Active or delivering in its rx_reseed cycle", d));
        end
        if (rx_reseed_q[d] != (rx_deliver[d] && !rx_deliver_q[d])) begin
          fail($sformatf("die %0d rx_deliver did not rise exactly one cycle after rx_reseed", d));
        end
        if (rx_reseed_q[d] != (pl_state_sts[d] == RDI_ACTIVE && status_q[d] != RDI_ACTIVE)) begin
          fail($sformatf("die %0d pl_state_sts did not become Active exactly one cycle after rx_reseed", d));
        end

        // Check the transmit start on the LINKINIT response
        if (msg_in_vld[d] && is_linkinit_rsp(msg_in[d]) && !started[d]) begin
          start_due[d] = cycle + START_DELAY;
        end
        if (cycle == start_due[d]) begin
          if (!tx_reseed[d]) begin
            fail($sformatf("die %0d did not pulse tx_reseed on its LINKINIT response", d));
          end
          if (!delivered[p]) begin
            fail($sformatf("die %0d starts to send before die %0d delivers", d, p));
          end
          if (state_q[d] == LT_LINKINIT) begin
            start_in_linkinit++;
          end else begin
            start_in_active++;
          end
        end else if (tx_reseed[d] && (state[d] == LT_LINKINIT || state[d] == LT_ACTIVE)) begin
          fail($sformatf("die %0d pulsed tx_reseed without a LINKINIT response", d));
        end
        if (!(state[d] inside {LT_LINKINIT, LT_ACTIVE})) begin
          started[d] = 1'b0;
        end

        // Check data mode and accept after the start
        if ((tx_mode[d] == TXMODE_DATA) != started[d]) begin
          fail($sformatf("die %0d tx_mode %0d, transmit side started %0d", d, tx_mode[d], started[d]));
        end
        if (!pl_stallreq[d] && tx_accept[d] != (started[d] && rx_deliver[d])) begin
          fail($sformatf("die %0d tx_accept %0d, started %0d, delivering %0d", d, tx_accept[d], started[d], rx_deliver[d]));
        end
        if (tx_accept[d] && !tx_accept_q[d] && !delivered[p]) begin
          fail($sformatf("die %0d accepts before die %0d delivers", d, p));
        end
        if (pl_stallreq[d] && !started[d]) begin
          fail($sformatf("die %0d leaves ACTIVE before its transmit side started", d));
        end
        if (state[d] == LT_ACTIVE && !started[d] && (lp_state_req[d] != RDI_ACTIVE || retrain[d])) begin
          held_while_waiting++;
        end
        if (cycle == start_due[d]) begin
          started[d] = 1'b1;
          start_due[d] = -1;
        end
      end
      if (trace && state[d] != state_q[d]) begin
        $display("%0d: die %0d state %0d", cycle, d, state[d]);
      end
      rx_reseed_q[d] <= rx_reseed[d];
      rx_deliver_q[d] <= rx_deliver[d];
      tx_accept_q[d] <= tx_accept[d];
      answer_shown_q[d] <= answer_shown && !msg_out_rdy[d];
      status_q[d] <= pl_state_sts[d];
      state_q[d] <= state[d];
    end
  end

  // Reference lane map, from the training section of the interface specification
  task automatic expected_map(input logic [33:0] failed, input logic force_half, output logic ok,
                              output logic [1:0] width, output int fa, output int fb);
    int first;
    int last;
    int count;
    ok = 1'b0;
    width = WIDTH_X32;
    fa = -1;
    fb = -1;
    for (int region = force_half ? 1 : 0; region < 3 && !ok; region++) begin
      first = region == 2 ? 16 : 0;
      last = region == 1 ? 17 : 33;
      count = 0;
      fa = -1;
      fb = -1;
      for (int lane = first; lane <= last; lane++) begin
        if (failed[lane]) begin
          if (count == 0) fa = lane;
          if (count == 1) fb = lane;
          count++;
        end
      end
      if (count <= 2) begin
        ok = 1'b1;
        width = 2'(region);
      end
    end
  endtask

  // Check the lane map that die d chose for its transmit direction
  task automatic check_map(input int d);
    int p;
    logic ok;
    logic [1:0] width;
    int fa;
    int fb;
    int tx_a;
    int tx_b;
    p = 1 - d;
    expected_map(laneid_failures[p] | compare_failures[p], force_x16[d], ok, width, fa, fb);
    if (tx_width[d] != width || rx_width[p] != width) begin
      fail($sformatf("die %0d width %0d, partner rx width %0d, expected %0d", d, tx_width[d], rx_width[p], width));
    end
    if (tx_reversed[d] != reversed_wiring[p]) begin
      fail($sformatf("die %0d tx_reversed %0d", d, tx_reversed[d]));
    end
    if ((rx_fail_a_vld[p] ? int'(rx_fail_a[p]) : -1) != fa || (rx_fail_b_vld[p] ? int'(rx_fail_b[p]) : -1) != fb) begin
      fail($sformatf("die %0d receive map %0d %0d, expected %0d %0d", p, rx_fail_a[p], rx_fail_b[p], fa, fb));
    end
    tx_a = fa < 0 ? -1 : (reversed_wiring[p] ? 33 - (fb < 0 ? fa : fb) : fa);
    tx_b = fb < 0 ? -1 : (reversed_wiring[p] ? 33 - fa : fb);
    if ((tx_fail_a_vld[d] ? int'(tx_fail_a[d]) : -1) != tx_a || (tx_fail_b_vld[d] ? int'(tx_fail_b[d]) : -1) != tx_b) begin
      fail($sformatf("die %0d transmit map %0d %0d, expected %0d %0d", d, tx_fail_a[d], tx_fail_b[d], tx_a, tx_b));
    end
  endtask

  // Wait helpers
  task automatic wait_state(input int d, input logic [3:0] lt, input int limit, input string what);
    int n;
    n = 0;
    while (state[d] != lt && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (state[d] != lt) begin
      fail($sformatf("die %0d did not reach %s (state %0d)", d, what, state[d]));
    end
  endtask

  task automatic wait_both(input logic [3:0] lt, input int limit, input string what);
    wait_state(0, lt, limit, what);
    wait_state(1, lt, limit, what);
  endtask

  // Drive on the falling edge, because a nonblocking write through ref is lost in Verilator
  task automatic pulse(ref logic signal [2], input int d);
    @(negedge clk);
    signal[d] = 1'b1;
    @(negedge clk);
    signal[d] = 1'b0;
  endtask

  task automatic reset_all();
    for (int d = 0; d < 2; d++) begin
      rst_n[d] = 1'b0;
      lp_state_req[d] = RDI_NOP;
      lp_linkerror[d] = 1'b0;
      lp_wake_req[d] = 1'b0;
      timeout[d] = TEST_TIMEOUT;
      force_x16[d] = 1'b0;
      retrain[d] = 1'b0;
      rx_ready[d] = 1'b1;
      rx_reset_seen[d] = 1'b0;
      rx_overflow[d] = 1'b0;
      rx_valid_error[d] = 1'b0;
      sb_link_error[d] = 1'b0;
      reversed_wiring[d] = 1'b0;
      laneid_failures[d] = '0;
      compare_failures[d] = '0;
      laneid_armed[d] = 1'b0;
      compare_armed[d] = 1'b0;
      laneid_match[d] = '0;
      laneid_swap[d] = '0;
      compare_fail[d] = '0;
      msg_in[d] = '0;
      last_was_rsp[d] = 1'b0;
      tx_idle_count[d] = 8;
    end
    sideband_restart();
    repeat (4) @(posedge clk);
    rst_n[0] = 1'b1;
    rst_n[1] = 1'b1;
  endtask

  // Wait until both transmit sides accept
  task automatic wait_accept(input int limit, input string what);
    int n;
    n = 0;
    while (!(tx_accept[0] && tx_accept[1]) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!(tx_accept[0] && tx_accept[1])) begin
      fail($sformatf("transmit sides not started after %s", what));
    end
  endtask

  // Bring the link up with both adapters requesting Active
  task automatic bring_up(input string what);
    lp_state_req[0] = RDI_ACTIVE;
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, what);
    wait_accept(1000, what);
    repeat (4) @(posedge clk);
    for (int d = 0; d < 2; d++) begin
      if (pl_state_sts[d] != RDI_ACTIVE || tx_mode[d] != TXMODE_DATA || !tx_accept[d]
          || !rx_deliver[d] || !pl_inband_pres[d] || pl_stallreq[d]) begin
        fail($sformatf("die %0d not fully Active after %s", d, what));
      end
    end
  endtask

  task automatic check_lnk_cfg();
    for (int d = 0; d < 2; d++) begin
      logic [2:0] expect_cfg;
      expect_cfg = (tx_width[d] == WIDTH_X32 && rx_width[d] == WIDTH_X32) ? 3'b011 : 3'b010;
      if (pl_lnk_cfg[d] != expect_cfg) begin
        fail($sformatf("die %0d pl_lnk_cfg %b", d, pl_lnk_cfg[d]));
      end
    end
  endtask

  // Enter a power state with the given adapter requests
  task automatic enter_power(input logic [3:0] request0, input logic [3:0] request1);
    lp_state_req[0] = request0;
    lp_state_req[1] = request1;
  endtask

  // Tests

  task automatic test_bring_up();
    bring_up("bring-up");
    check_map(0);
    check_map(1);
    check_lnk_cfg();
  endtask

  task automatic test_reversal_repair();
    reversed_wiring[1] = 1'b1;
    laneid_failures[1] = (34'd1 << 3);
    compare_failures[1] = (34'd1 << 20);
    compare_failures[0] = (34'd1 << 16);
    bring_up("reversal and repair");
    check_map(0);
    check_map(1);
    check_lnk_cfg();
  endtask

  task automatic test_degrade();
    laneid_failures[1] = (34'd1 << 20);
    compare_failures[1] = (34'd1 << 25) | (34'd1 << 30);
    laneid_failures[0] = (34'd1 << 1) | (34'd1 << 2);
    compare_failures[0] = (34'd1 << 5) | (34'd1 << 30);
    reversed_wiring[0] = 1'b1;
    bring_up("degrade");
    check_map(0);
    check_map(1);
    check_lnk_cfg();
  endtask

  task automatic test_force_x16();
    force_x16[0] = 1'b1;
    compare_failures[1] = (34'd1 << 17);
    bring_up("forced x16");
    check_map(0);
    check_map(1);
    check_lnk_cfg();
  endtask

  task automatic test_no_half();
    laneid_failures[1] = (34'd1 << 2) | (34'd1 << 5) | (34'd1 << 9);
    compare_failures[1] = (34'd1 << 20) | (34'd1 << 25) | (34'd1 << 30);
    lp_state_req[0] = RDI_ACTIVE;
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_TRAINERROR, 60000, "TRAINERROR");
    for (int d = 0; d < 2; d++) begin
      if (pl_state_sts[d] != RDI_LINKERROR || !pl_trainerror[d] || pl_inband_pres[d]) begin
        fail($sformatf("die %0d status in TRAINERROR", d));
      end
    end

    // Leave through RESET once the lanes are good again
    laneid_failures[1] = '0;
    compare_failures[1] = '0;
    lp_state_req[0] = RDI_NOP;
    lp_state_req[1] = RDI_NOP;
    repeat (2000) @(posedge clk);
    if (state[0] != LT_TRAINERROR || state[1] != LT_TRAINERROR) begin
      fail("TRAINERROR left without a request");
    end
    bring_up("recovery from TRAINERROR");
  endtask

  task automatic test_rx_ready_late();
    rx_ready[1] = 1'b0;
    lp_state_req[0] = RDI_ACTIVE;
    lp_state_req[1] = RDI_ACTIVE;
    wait_state(0, LT_MBINIT_LANEID, 20000, "MBINIT_LANEID");
    repeat (20000) @(posedge clk);
    if (state[0] != LT_MBINIT_LANEID || tx_mode[0] != TXMODE_IDLE) begin
      fail("die 0 went past LANEID_START before the partner's rx_ready");
    end
    rx_ready[1] = 1'b1;
    bring_up("late rx_ready");
  endtask

  task automatic test_timeout();
    rx_ready[1] = 1'b0;
    timeout[0] = 24'd5000;
    timeout[1] = 24'd5000;
    lp_state_req[0] = RDI_ACTIVE;
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_TRAINERROR, 30000, "TRAINERROR after the timeout");
  endtask

  task automatic test_l1();
    bring_up("bring-up");
    enter_power(RDI_L1, RDI_L1);
    wait_both(LT_L1, 20000, "L1");
    repeat (4) @(posedge clk);
    for (int d = 0; d < 2; d++) begin
      if (pl_state_sts[d] != RDI_L1 || tx_mode[d] != TXMODE_IDLE || pl_stallreq[d] || tx_accept[d]) begin
        fail($sformatf("die %0d status in L1", d));
      end
    end

    // Die 0 wakes the link, die 1 follows on the partner's request
    repeat (1000) @(posedge clk);
    lp_state_req[0] = RDI_ACTIVE;
    wait_both(LT_RETRAIN, 20000, "RETRAIN from L1");
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active after L1");
  endtask

  task automatic test_l1_meets_l2();
    bring_up("bring-up");
    enter_power(RDI_L1, RDI_L2);
    wait_both(LT_L1, 20000, "L1 from L1 against L2");
    lp_state_req[0] = RDI_ACTIVE;
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active after L1");
  endtask

  task automatic test_l2();
    bring_up("bring-up");
    enter_power(RDI_L2, RDI_L2);
    wait_both(LT_L2, 20000, "L2");
    repeat (1000) @(posedge clk);
    lp_state_req[1] = RDI_ACTIVE;
    wait_state(0, LT_RESET, 20000, "RESET after the partner left L2");
    lp_state_req[0] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active after L2");
  endtask

  task automatic test_rx_reset_retrain();
    bring_up("bring-up");
    pulse(rx_reset_seen, 1);
    wait_both(LT_RETRAIN, 20000, "RETRAIN");
    if (pl_state_sts[0] != RDI_RETRAIN) begin
      fail("die 0 status in RETRAIN");
    end
    wait_both(LT_ACTIVE, 60000, "Active after retrain");
  endtask

  task automatic test_retrain_meets_pm();
    bring_up("bring-up");
    lp_state_req[0] = RDI_L1;
    pulse(rx_overflow, 1);
    wait_both(LT_RETRAIN, 20000, "RETRAIN against L1");
    if (stale_pm == 0 || retrain_in_stall == 0) begin
      fail($sformatf("collision not reached (stale PM %0d, RETRAIN in stall %0d)", stale_pm, retrain_in_stall));
    end
    if (error_pulses[1] != 1 || error_pulses[0] != 0) begin
      fail($sformatf("pl_error pulses %0d and %0d, expected 0 and 1", error_pulses[0], error_pulses[1]));
    end
    lp_state_req[0] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active after retrain");
  endtask

  task automatic test_sideband_restart();
    bring_up("bring-up");
    repeat (500) @(posedge clk);
    sideband_restart();
    wait_both(LT_SBINIT, 1000, "SBINIT after a sideband restart");
    if (pl_inband_pres[0] || pl_inband_pres[1]) begin
      fail("pl_inband_pres stayed 1 through RESET");
    end
    wait_both(LT_ACTIVE, 60000, "Active after a sideband restart");
  endtask

  task automatic test_unexpected();
    bring_up("bring-up");
    @(posedge clk);
    msg_in[0] <= {64'd0, 48'd0, 8'h08, SB_TRAIN_RSP};
    msg_in_vld[0] <= 1'b1;
    @(posedge clk);
    msg_in_vld[0] <= 1'b0;
    wait_both(LT_TRAINERROR, 20000, "TRAINERROR after an unexpected message");
    repeat (1000) @(posedge clk);
    if (state[0] != LT_TRAINERROR || state[1] != LT_TRAINERROR) begin
      fail("TRAINERROR left while the adapter still requested Active");
    end
    lp_state_req[0] = RDI_NOP;
    lp_state_req[1] = RDI_NOP;
    repeat (10) @(posedge clk);
    bring_up("recovery from TRAINERROR");
  endtask

  task automatic test_back_to_back();
    burst = 512;
    bring_up("bring-up with bursts");
    enter_power(RDI_L1, RDI_L1);
    wait_both(LT_L1, 20000, "L1");
    lp_state_req[0] = RDI_ACTIVE;
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active after L1");
    if (back_to_back == 0) begin
      fail("no request followed a response back to back");
    end
    $display("back-to-back deliveries: %0d", back_to_back);
    burst = 0;
  endtask

  // Die 1 requests Active late, so each die reaches both start orders, and each
  // adapter asks to leave ACTIVE before its transmit side has started
  task automatic test_linkinit_split();
    lp_state_req[0] = RDI_ACTIVE;
    wait_both(LT_LINKINIT, 60000, "LINKINIT");
    repeat (2000) @(posedge clk);
    if (state[0] != LT_LINKINIT || tx_mode[0] != TXMODE_IDLE) begin
      fail("die 0 left LINKINIT before the partner answered");
    end

    // Retrain pulse on die 1 while it waits for the response
    lp_state_req[1] = RDI_ACTIVE;
    wait_state(1, LT_ACTIVE, 1000, "ACTIVE on die 1");
    repeat (5) @(posedge clk);
    if (tx_accept[1] || tx_mode[1] == TXMODE_DATA) begin
      fail("die 1 sends before the response to its LINKINIT");
    end
    pulse(retrain, 1);
    wait_both(LT_RETRAIN, 2000, "RETRAIN after the held retrain pulse");
    wait_both(LT_ACTIVE, 60000, "Active after retrain");
    wait_accept(1000, "retrain");

    // Retrain with die 0 late, then request L1 on die 0 while it waits for the response
    lp_state_req[0] = RDI_NOP;
    pulse(retrain, 1);
    wait_both(LT_RETRAIN, 2000, "second RETRAIN");
    wait_state(1, LT_LINKINIT, 60000, "LINKINIT on die 1");
    repeat (2000) @(posedge clk);
    lp_state_req[0] = RDI_ACTIVE;
    wait_state(0, LT_ACTIVE, 2000, "ACTIVE on die 0");
    lp_state_req[0] = RDI_L1;
    wait_state(1, LT_ACTIVE, 2000, "ACTIVE on die 1");
    lp_state_req[1] = RDI_L1;
    wait_both(LT_L1, 20000, "L1");

    if (start_in_linkinit < 2 || start_in_active < 2 || held_while_waiting == 0) begin
      fail($sformatf("split start not reached (in LINKINIT %0d, in ACTIVE %0d, held %0d)",
                     start_in_linkinit, start_in_active, held_while_waiting));
    end
    $display("transmit starts in LINKINIT %0d, in ACTIVE %0d", start_in_linkinit, start_in_active);
  endtask


  // The status of the mainband states reads Reset on the first training and
  // Retrain after RETRAIN, which the monitor above checks in every cycle
  task automatic test_status_first_training();
    int seen_linkinit;
    lp_state_req[0] = RDI_ACTIVE;
    wait_both(LT_LINKINIT, 60000, "LINKINIT");
    if (pl_state_sts[0] != RDI_RESET || pl_state_sts[1] != RDI_RESET) begin
      fail($sformatf("LINKINIT of the first training reads %h and %h, expected Reset", pl_state_sts[0], pl_state_sts[1]));
    end
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active");
    wait_accept(1000, "bring-up");
    pulse(retrain, 0);
    wait_both(LT_RETRAIN, 20000, "RETRAIN");
    lp_state_req[1] = RDI_NOP;
    wait_state(1, LT_LINKINIT, 60000, "LINKINIT after RETRAIN");
    if (pl_state_sts[1] != RDI_RETRAIN) begin
      fail($sformatf("LINKINIT after RETRAIN reads %h, expected Retrain", pl_state_sts[1]));
    end
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_ACTIVE, 60000, "Active after retrain");
    if (status_errors != 0) begin
      fail($sformatf("%0d cycles with the wrong status", status_errors));
    end
  endtask

  // Die 1 sends its LINKINIT and then withdraws its request for Active, so die 0
  // enters ACTIVE and never gets the response to its own LINKINIT
  task automatic test_linkinit_timeout();
    timeout[0] = 24'd5000;
    timeout[1] = 24'd5000;
    lp_state_req[1] = RDI_ACTIVE;
    wait_both(LT_LINKINIT, 60000, "LINKINIT");
    repeat (3 * LATENCY) @(posedge clk);
    lp_state_req[1] = RDI_NOP;
    lp_state_req[0] = RDI_ACTIVE;
    wait_state(0, LT_ACTIVE, 2000, "ACTIVE on die 0");
    if (tx_accept[0] || tx_mode[0] == TXMODE_DATA) begin
      fail("die 0 started to send without the response to its LINKINIT");
    end
    wait_state(0, LT_TRAINERROR, 7000, "TRAINERROR on die 0 after the timeout");
    wait_state(1, LT_TRAINERROR, 2000, "TRAINERROR on die 1 after the ERROR message");
  endtask

  // The partner's PM request reaches die 0 at each cycle around the end of die 0's own stall, so that one
  // delivery falls in the cycle in which die 0 turns to send its own request
  task automatic test_pm_collision(input logic [7:0] sub);
    logic [3:0] request;
    logic [3:0] target;
    int earliest;
    int latest;
    request = sub == SUB_L2 ? RDI_L2 : RDI_L1;
    target = sub == SUB_L2 ? LT_L2 : LT_L1;
    earliest = 1000;
    latest = -1000;
    bring_up("bring-up");
    hold_pm = 1'b1;
    for (int offset = 0; offset <= 20; offset++) begin
      longint start;
      int answers;

      // Hold the partner's request in flight
      pm_held = 1'b0;
      pm_due = NEVER;
      pm_delivered_at = -1;
      own_pm_at = -1;
      answers = pm_answers;
      @(negedge clk);
      lp_state_req[1] = request;
      for (int n = 0; n < 2000 && !pm_held; n++) begin
        @(negedge clk);
      end
      if (!pm_held) begin
        fail("die 1 sent no PM request");
        return;
      end
      repeat (20) @(negedge clk);

      // Ask die 0 and release the partner's request a number of cycles later
      start = cycle;
      lp_state_req[0] = request;
      pm_due = start + offset;
      wait_both(target, 20000, $sformatf("%s with the partner request %0d cycles after the adapter's", sub == SUB_L2 ? "L2" : "L1",
                                         offset));
      if (pm_answers - answers != 1) begin
        fail($sformatf("die 0 sent %0d TRAIN_RSP PM for a partner request delivered %0d cycles after its adapter asked, %0d after its own request",
                       pm_answers - answers, offset, pm_delivered_at - own_pm_at));
      end
      if (state[0] != target || state[1] != target) begin
        $display("stopping the sweep, the link is not in the power state");
        return;
      end
      if (own_pm_at >= 0 && pm_delivered_at >= 0) begin
        earliest = int'(pm_delivered_at - own_pm_at) < earliest ? int'(pm_delivered_at - own_pm_at) : earliest;
        latest = int'(pm_delivered_at - own_pm_at) > latest ? int'(pm_delivered_at - own_pm_at) : latest;
      end

      // Return to Active the way each state is left
      repeat (50) @(negedge clk);
      if (sub == SUB_L2) begin
        lp_state_req[1] = RDI_ACTIVE;
        wait_state(0, LT_RESET, 20000, "RESET after L2");
        lp_state_req[0] = RDI_ACTIVE;
      end else begin
        lp_state_req[0] = RDI_ACTIVE;
        lp_state_req[1] = RDI_ACTIVE;
      end
      wait_both(LT_ACTIVE, 60000, "Active after the power state");
      wait_accept(1000, "the power state");
      repeat (20) @(negedge clk);
    end
    hold_pm = 1'b0;

    // The sweep must reach both sides of die 0's own request
    $display("partner request delivered from %0d to %0d cycles after die 0 sent its own", earliest, latest);
    if (earliest > -3 || latest < 3) begin
      fail($sformatf("sweep from %0d to %0d cycles around die 0's own request is too narrow", earliest, latest));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "bring_up";
    end
    trace = $test$plusargs("trace");
    $display("test %s", test);
    reset_all();
    case (test)
      "bring_up": test_bring_up();
      "reversal_repair": test_reversal_repair();
      "degrade": test_degrade();
      "force_x16": test_force_x16();
      "no_half": test_no_half();
      "rx_ready_late": test_rx_ready_late();
      "timeout": test_timeout();
      "l1": test_l1();
      "l1_meets_l2": test_l1_meets_l2();
      "l2": test_l2();
      "rx_reset_retrain": test_rx_reset_retrain();
      "retrain_meets_pm": test_retrain_meets_pm();
      "sideband_restart": test_sideband_restart();
      "unexpected": test_unexpected();
      "step_back_to_back": test_back_to_back();
      "linkinit_split": test_linkinit_split();
      "status_first_training": test_status_first_training();
      "linkinit_timeout": test_linkinit_timeout();
      "pm_collision_l1": test_pm_collision(SUB_L1);
      "pm_collision_l2": test_pm_collision(SUB_L2);
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (10) @(posedge clk);
    if (test != "retrain_meets_pm" && (error_pulses[0] != 0 || error_pulses[1] != 0)) begin
      fail("pl_error without an injected error");
    end
    if (errors == 0) begin
      $display("PASS %s (%0d cycles)", test, cycle);
    end else begin
      $display("FAIL %s with %0d errors", test, errors);
    end
    $finish;
  end

endmodule
