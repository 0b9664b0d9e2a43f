// Behavioural link partner, the remote die

module lphy_tb_partner
  import lphy_tb_pkg::*;
(
  input  logic clk,
  input  logic clk_far,
  input  logic clk_sb,

  // Mainband transmit and receive lanes, in its own numbering
  output logic [543:0] tx_data,
  output logic [15:0] tx_valid,
  output logic [15:0] tx_rvalid,
  output logic [15:0] tx_track,
  output logic tx_clk_en,
  output logic [33:0] tx_lane_en,
  input  logic [543:0] rx_data,
  input  logic [15:0] rx_valid,
  input  logic [15:0] rx_rvalid,
  input  logic [15:0] rx_track,
  input  logic rx_clk_en,
  input  logic [33:0] rx_lane_en,

  // Sideband bits on clk_sb
  output logic sb_out_data,
  output logic sb_out_valid,
  input  logic sb_in_data,
  input  logic sb_in_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // Link settings
  logic reset = 1;
  lane_mode_t tx_mode = LANES_IDLE;
  lane_mode_t rx_mode = LANES_IDLE;
  width_t tx_width = WIDTH_FULL;
  width_t rx_width = WIDTH_FULL;
  bit tx_reversed = 0;
  int tx_fail_a = -1;
  int tx_fail_b = -1;
  int rx_fail_a = -1;
  int rx_fail_b = -1;
  int clk_idle = 16;
  bit free_run = 0;

  // Training state
  train_state_t state = LT_RESET;
  train_state_t retrain_from = LT_ACTIVE;
  bit sbinit_start = 1;
  logic sbinit_done;
  int state_changes = 0;
  longint state_cycle = 0;

  // Requester half, own transmit direction
  bit request_waiting = 0;
  logic [7:0] request_sub = 0;
  bit request_done = 0;
  int compare_phases = 1;
  int phase = 0;
  logic [33:0] known_failures = '0;
  lane_map_t map_sent;
  bit reseed_pending = 0;

  // Responder half, the DUT's transmit direction
  bit peer_waiting = 0;
  message_t peer_request;
  int peer_step = 0;
  bit peer_done = 0;
  logic [33:0] reported_failures = '0;
  bit reported_reversed = 0;
  lane_map_t map_applied;

  // Power management and retrain
  int pm_wanted = 0;
  int pm_peer = 0;
  bit pm_sent = 0;
  bit pm_answered = 0;
  bit pm_response = 0;
  bit retrain_wanted = 0;
  bit peer_retrain_answered = 0;
  int pm_requests_received = 0;
  bit stalling = 0;

  // Transmit side started by the response to the own LINKINIT
  bit transmit_started = 0;
  realtime transmit_start_stamp = 0.0;

  // Settings of this die
  int compare_lanes = 34;
  int compare_length = 32;
  int compare_limit = 0;
  bit force_x16 = 0;
  bit want_active = 1;
  bit follow_pm = 1;
  bit leave_trainerror = 1;
  bit expect_unexpected = 0;
  int unexpected_seen = 0;
  int errors_received = 0;
  int answer_delay = 0;
  bit trace = 0;
  logic [7:0] never_answer = 8'h00;
  bit retrain_on_pm = 0;
  int timeout = 0;
  int answer_wait = 0;

  // Flits waiting to be sent, fed to the transmitter a flit at a time
  logic [2047:0] flits[$];

  // Other received messages, and the register model of this die
  message_t completions[$];
  message_t adapter_messages[$];
  longint completion_stamp[$];
  logic [31:0] scratch = 32'h5A5A_0000;
  bit hold_receive = 0;
  bit hold_ring [3] = '{0, 0, 0};
  int remote_requests = 0;

  lphy_tb_lane_tx transmitter (
    .clk(clk),
    .reset(reset),
    .mode(tx_mode),
    .width(tx_width),
    .reversed(tx_reversed),
    .fail_a(tx_fail_a),
    .fail_b(tx_fail_b),
    .clk_idle(clk_idle),
    .free_run(free_run),
    .lane_data(tx_data),
    .valid(tx_valid),
    .rvalid(tx_rvalid),
    .track(tx_track),
    .clk_en(tx_clk_en),
    .lane_en(tx_lane_en)
  );

  lphy_tb_lane_rx receiver (
    .clk(clk_far),
    .reset(reset),
    .mode(rx_mode),
    .width(rx_width),
    .fail_a(rx_fail_a),
    .fail_b(rx_fail_b),
    .lane_data(rx_data),
    .valid(rx_valid),
    .rvalid(rx_rvalid),
    .track(rx_track),
    .clk_en(rx_clk_en),
    .lane_en(rx_lane_en)
  );

  lphy_tb_sideband sideband (
    .clk_sb(clk_sb),
    .reset(reset),
    .sbinit_start(sbinit_start),
    .sbinit_done(sbinit_done),
    .sb_out_data(sb_out_data),
    .sb_out_valid(sb_out_valid),
    .sb_in_data(sb_in_data),
    .sb_in_valid(sb_in_valid)
  );

  // Queue a training request or response
  task automatic send_request(input logic [7:0] sub, input logic [15:0] info);
    sideband.send(train_message(SB_TRAIN_REQ, sub, info, '0, 0));
    request_waiting = 1;
    request_sub = sub;
  endtask

  task automatic send_response(input logic [7:0] sub, input logic [15:0] info, input logic [33:0] lanes, input bit with_data);
    sideband.send(train_message(SB_TRAIN_RSP, sub, info, lanes, with_data));
  endtask

  // Enter a training state
  task automatic enter(input train_state_t next);
    if (next != state) begin
      $display("partner: %s -> %s at %0.1f ns", state.name(), next.name(), $realtime);
      state_changes++;
    end

    // Keep the own LINKINIT open across the entry to ACTIVE, because its response starts the transmit side
    if (!(state == LT_LINKINIT && next == LT_ACTIVE)) begin
      request_waiting = 0;
      request_done = 0;
    end
    if (next != LT_ACTIVE) transmit_started = 0;
    state = next;
    state_cycle = 0;
    peer_step = 0;
    peer_done = 0;
    phase = 0;
    case (next)
      LT_RESET, LT_SBINIT: begin
        tx_mode = LANES_IDLE;
        rx_mode = LANES_IDLE;
        free_run = 0;
        peer_waiting = 0;
        pm_peer = 0;
        pm_sent = 0;
        stalling = 0;
        repeat (transmitter.pending.size() % 4) void'(transmitter.pending.pop_front());
        if (next == LT_RESET) begin
          tx_width = WIDTH_FULL;
          tx_reversed = 0;
          tx_fail_a = -1;
          tx_fail_b = -1;
          rx_width = WIDTH_FULL;
          rx_fail_a = -1;
          rx_fail_b = -1;
        end
      end
      LT_MBINIT_PARAM, LT_MBINIT_LANEID, LT_MBINIT_REPAIR, LT_MBTRAIN, LT_LINKINIT, LT_RETRAIN: begin
        tx_mode = LANES_IDLE;
        rx_mode = LANES_IDLE;
        free_run = 1;
        if (next == LT_MBINIT_LANEID) known_failures = '0;

        // Drop every power request, because a retrain wins
        if (next == LT_RETRAIN) begin
          pm_wanted = 0;
          pm_peer = 0;
        end
      end
      LT_ACTIVE: begin
        rx_mode = LANES_DATA;

        // Forward the clock until the own transmit side starts, because the DUT may enter Active later and flush on it
        free_run = !transmit_started;
        pm_sent = 0;
        pm_answered = 0;
        pm_response = 0;
        stalling = 0;
      end
      LT_L1, LT_L2: begin
        tx_mode = LANES_IDLE;
        rx_mode = LANES_IDLE;
        free_run = 0;
        pm_peer = 0;
        pm_wanted = 0;
        stalling = 0;
      end
      default: begin
        tx_mode = LANES_IDLE;
        rx_mode = LANES_IDLE;
        free_run = 0;
      end
    endcase
  endtask

  // Go to TRAINERROR, telling the DUT unless it told us
  task automatic train_error(input bit send_error, input string reason);
    $display("partner: training error, %s", reason);
    if (send_error) sideband.send(train_message(SB_TRAIN_REQ, TR_ERROR, '0, '0, 0));
    enter(LT_TRAINERROR);
  endtask

  // Report a message that the state does not expect
  task automatic unexpected(input message_t message);
    unexpected_seen++;
    if (!expect_unexpected) begin
      fail($sformatf("partner in %s got unexpected message %h", state.name(), message.header));
    end
    train_error(1, "unexpected message");
  endtask

  // Set the own transmit map from a map in the DUT's numbering
  task automatic set_transmit_map(input lane_map_t map);
    int fail_a;
    int fail_b;
    fail_a = map.fail_a;
    fail_b = map.fail_b;
    if (tx_reversed) begin
      fail_a = (map.fail_b >= 0) ? 33 - map.fail_b : (map.fail_a >= 0 ? 33 - map.fail_a : -1);
      fail_b = (map.fail_b >= 0 && map.fail_a >= 0) ? 33 - map.fail_a : -1;
    end
    tx_width = map.width;
    tx_fail_a = fail_a;
    tx_fail_b = fail_b;
    map_sent = map;
  endtask

  // Requests that the DUT sends in a state, in order
  function automatic logic [7:0] peer_expected(input int step);
    case (state)
      LT_MBINIT_PARAM: return (step == 0) ? TR_PARAM : 8'h00;
      LT_MBINIT_LANEID: return (step == 0) ? TR_LANEID_START : (step == 1) ? TR_LANEID_RESULT : 8'h00;
      LT_MBINIT_REPAIR: return (step == 0) ? TR_REPAIR_APPLY : 8'h00;
      LT_MBTRAIN: begin
        int phases;
        phases = (compare_lanes < 34) ? 2 : 1;
        if (step < 2 * phases) return (step % 2 == 0) ? TR_COMPARE_START : TR_COMPARE_RESULT;
        return (step == 2 * phases) ? TR_TRAIN_APPLY : 8'h00;
      end
      LT_LINKINIT: return (step == 0) ? TR_LINKINIT : 8'h00;
      LT_RETRAIN: return (step == 0) ? TR_RETRAIN : 8'h00;
      default: return 8'h00;
    endcase
  endfunction

  // Lanes of a compare phase
  function automatic bit lane_in_phase(input int lane, input int compare_phase);
    if (compare_lanes >= 34) return 1;
    return compare_phase == 0 ? lane < compare_lanes : lane >= compare_lanes;
  endfunction

  // Sort one received message
  task automatic receive(input message_t message);
    logic [7:0] code;
    logic [7:0] sub;
    code = message.header[7:0];
    sub = message.header[15:8];
    if (trace) $display("partner: in %s received %h at %0.1f ns", state.name(), message.header, $realtime);

    if (code == SB_CFG_RD || code == SB_CFG_WR) begin
      message_t completion;
      remote_requests++;
      completion.header = '0;
      completion.data = '0;
      completion.header[7:0] = SB_CFG_CPL;
      completion.header[15:8] = sub;
      completion.header[SB_TAG_LSB +: 8] = message.header[SB_TAG_LSB +: 8];
      completion.header[SB_REMOTE] = message.header[SB_REMOTE];
      if (message.header[31:16] != 16'h0024) completion.header[16] = 1'b1;
      if (code == SB_CFG_WR && message.header[31:16] == 16'h0024) scratch = message.data[31:0];
      if (code == SB_CFG_RD) begin
        completion.header[SB_DATA_PRESENT] = 1'b1;
        if (message.header[31:16] == 16'h0024) completion.data[31:0] = scratch;
      end
      sideband.send(completion);
      return;
    end
    if (code == SB_CFG_CPL) begin
      completions.push_back(message);
      completion_stamp.push_back(longint'($realtime));
      return;
    end
    if (code != SB_TRAIN_REQ && code != SB_TRAIN_RSP) begin
      adapter_messages.push_back(message);
      return;
    end
    if (state == LT_TRAINERROR) return;
    if (code == SB_TRAIN_REQ && sub == TR_ERROR) begin
      errors_received++;
      train_error(0, "ERROR received");
      return;
    end

    if (code == SB_TRAIN_RSP) begin
      if (!request_waiting || sub != request_sub) unexpected(message);
      else requester_response(message);
      return;
    end

    // Power management and retrain requests
    if (sub == TR_PM_L1 || sub == TR_PM_L2) pm_requests_received++;
    if (sub == TR_RETRAIN && (state == LT_ACTIVE || state == LT_L1)) begin
      send_response(TR_RETRAIN, '0, '0, 0);
      peer_retrain_answered = 1;
      if (state == LT_L1) begin
        retrain_from = LT_L1;
        enter(LT_RETRAIN);
        peer_done = 1;
      end
      return;
    end
    if ((sub == TR_PM_L1 || sub == TR_PM_L2) && state == LT_ACTIVE) begin
      pm_peer = (sub == TR_PM_L2) ? 2 : 1;
      if (retrain_on_pm) begin
        retrain_wanted = 1;
        retrain_on_pm = 0;
      end else if (follow_pm && pm_wanted == 0 && !retrain_wanted) begin
        pm_wanted = pm_peer;
      end
      return;
    end
    if ((sub == TR_PM_L1 || sub == TR_PM_L2) && state == LT_RETRAIN && retrain_from == LT_ACTIVE && !peer_done) return;

    if (peer_waiting || sub != peer_expected(peer_step) || (sub == TR_RETRAIN && peer_done)) begin
      unexpected(message);
      return;
    end
    peer_waiting = 1;
    peer_request = message;
  endtask

  // Act on the response to the own request
  task automatic requester_response(input message_t message);
    logic [15:0] info;
    info = message.header[31:16];
    request_waiting = 0;
    case (request_sub)
      TR_PARAM: begin
        compare_phases = (info[5:0] < 34) ? 2 : 1;
        request_done = 1;
      end
      TR_LANEID_START: begin
        tx_mode = LANES_LANEID;
        send_request(TR_LANEID_RESULT, '0);
      end
      TR_LANEID_RESULT: begin
        tx_mode = LANES_IDLE;
        tx_reversed = info[0];
        known_failures = message.data[33:0];
        request_done = 1;
      end
      TR_REPAIR_APPLY, TR_TRAIN_APPLY: request_done = 1;
      TR_LINKINIT: begin
        request_done = 1;
        transmit_started = 1;
        transmit_start_stamp = $realtime;
        transmitter.reseed();
        tx_mode = LANES_DATA;
        if (state == LT_ACTIVE) free_run = 0;
      end
      TR_COMPARE_START: begin
        if (info[0] != phase[0]) fail("COMPARE_START response for the wrong phase");
        reseed_pending = 1;
        send_request(TR_COMPARE_RESULT, 16'(phase));
      end
      TR_COMPARE_RESULT: begin
        if (info[0] != phase[0]) fail("COMPARE_RESULT response for the wrong phase");
        tx_mode = LANES_IDLE;
        known_failures |= message.data[33:0];
        phase++;
      end
      TR_RETRAIN: request_done = 1;
      TR_PM_L1, TR_PM_L2: pm_response = 1;
      default: begin
      end
    endcase
  endtask

  // Answer the DUT's waiting request when its condition holds
  task automatic responder_step();
    logic [7:0] sub;
    logic [15:0] info;
    if (!peer_waiting) return;
    sub = peer_request.header[15:8];
    info = peer_request.header[31:16];
    if (sub == never_answer) return;
    if (answer_wait < answer_delay) begin
      answer_wait++;
      return;
    end
    answer_wait = 0;
    case (sub)
      TR_PARAM: send_response(sub, 16'(compare_lanes), '0, 0);
      TR_LANEID_START: begin
        receiver.start_lane_id();
        rx_mode = LANES_LANEID;
        send_response(sub, '0, '0, 0);
      end
      TR_LANEID_RESULT: begin
        int matching;
        int swaps;
        if (receiver.id_words < 16) return;
        rx_mode = LANES_IDLE;
        matching = 0;
        swaps = 0;
        reported_failures = '0;
        for (int lane = 0; lane < 34; lane++) begin
          matching += receiver.id_match[lane];
          swaps += receiver.id_swap[lane];
          if (!receiver.id_match[lane] && !receiver.id_swap[lane]) reported_failures[lane] = 1'b1;
        end
        reported_reversed = swaps > matching;
        send_response(sub, 16'(reported_reversed), reported_failures, 1);
      end
      TR_REPAIR_APPLY, TR_TRAIN_APPLY: begin
        map_applied = info_map(info);
        rx_width = map_applied.width;
        rx_fail_a = map_applied.fail_a;
        rx_fail_b = map_applied.fail_b;
        send_response(sub, '0, '0, 0);
      end
      TR_COMPARE_START: begin
        receiver.start_compare();
        rx_mode = LANES_PATTERN;
        send_response(sub, {15'b0, info[0]}, '0, 0);
      end
      TR_COMPARE_RESULT: begin
        logic [33:0] failed;
        if (receiver.compare_beats < compare_length) return;
        rx_mode = LANES_IDLE;
        failed = '0;
        for (int lane = 0; lane < 34; lane++) begin
          if (lane_in_phase(lane, info[0]) && receiver.compare_errors[lane] > compare_limit) failed[lane] = 1'b1;
        end
        reported_failures = failed;
        send_response(sub, {15'b0, info[0]}, failed, 1);
      end
      TR_LINKINIT: begin
        if (!want_active) return;
        send_response(sub, '0, '0, 0);
      end
      TR_RETRAIN: begin
        send_response(sub, '0, '0, 0);
        peer_retrain_answered = 1;
      end
      default: begin
      end
    endcase
    peer_waiting = 0;
    peer_step++;
    if (peer_expected(peer_step) == 8'h00) peer_done = 1;
  endtask

  // Send the next own request of the state
  task automatic requester_step();
    if (request_waiting || request_done) return;
    case (state)
      LT_MBINIT_PARAM: send_request(TR_PARAM, '0);
      LT_MBINIT_LANEID: send_request(TR_LANEID_START, '0);
      LT_MBINIT_REPAIR: begin
        lane_map_t map;
        map = choose_map(known_failures, force_x16);
        if (!map.ok) begin
          train_error(1, $sformatf("no lane map after the lane ID check, DUT reported failed lanes %h", known_failures));
          return;
        end
        set_transmit_map(map);
        send_request(TR_REPAIR_APPLY, map_info(map));
      end
      LT_MBTRAIN: begin
        if (phase < compare_phases) begin
          send_request(TR_COMPARE_START, 16'(phase));
        end else begin
          lane_map_t map;
          map = choose_map(known_failures, force_x16);
          if (!map.ok) begin
            train_error(1, $sformatf("no lane map after the compare, DUT reported failed lanes %h", known_failures));
            return;
          end
          set_transmit_map(map);
          send_request(TR_TRAIN_APPLY, map_info(map));
        end
      end
      LT_LINKINIT: if (want_active) send_request(TR_LINKINIT, '0);
      LT_RETRAIN: send_request(TR_RETRAIN, '0);
      default: begin
      end
    endcase
  endtask

  // Feed whole flits to the transmitter unless stalling
  task automatic feed_transmitter();
    if (state != LT_ACTIVE || !transmit_started || stalling) return;
    while (flits.size() > 0 && transmitter.pending.size() < 8) transmitter.send_flit(flits.pop_front());
  endtask

  // Leave Active once the transmitter is empty
  task automatic active_step();
    if (retrain_wanted && pm_sent) retrain_wanted = 0;
    if ((transmit_started && (pm_wanted != 0 || retrain_wanted) || peer_retrain_answered) && !stalling) stalling = 1;
    if (!stalling || transmitter.pending.size() > 0 || transmitter.second_half) return;
    if (retrain_wanted || peer_retrain_answered) begin
      retrain_wanted = 0;
      retrain_from = LT_ACTIVE;
      enter(LT_RETRAIN);
      if (peer_retrain_answered) peer_done = 1;
      return;
    end
    if (!pm_sent) begin
      send_request(pm_wanted == 2 ? TR_PM_L2 : TR_PM_L1, '0);
      pm_sent = 1;
    end
    if (pm_sent && pm_peer != 0 && !pm_answered) begin
      send_response(pm_peer == 2 ? TR_PM_L2 : TR_PM_L1, '0, '0, 0);
      pm_answered = 1;
    end
    if (pm_response && pm_answered) begin
      bit both_l2;
      both_l2 = (pm_wanted == 2 && pm_peer == 2);
      enter(both_l2 ? LT_L2 : LT_L1);
    end
  endtask

  // Step the training once a cycle
  always @(posedge clk) begin
    message_t message;
    state_cycle++;
    peer_retrain_answered = peer_retrain_answered && state == LT_ACTIVE;

    if (reset) begin
      enter(LT_RESET);
      sbinit_start = 1;
    end else begin
      if (reseed_pending) begin
        transmitter.reseed();
        tx_mode = LANES_PATTERN;
        reseed_pending = 0;
      end

      // Restart of the sideband
      if (!sbinit_done && state >= LT_MBINIT_PARAM && state <= LT_RETRAIN) enter(LT_RESET);

      case (state)
        LT_RESET: begin
          sbinit_start = 1;
          if (!sbinit_done) enter(LT_SBINIT);
        end
        LT_SBINIT: begin
          if (sbinit_done) begin
            sbinit_start = 0;
            enter(LT_MBINIT_PARAM);
          end
        end
        LT_TRAINERROR: begin
          if (leave_trainerror && want_active) enter(LT_RESET);
        end
        default: begin
        end
      endcase

      // Take the head of each receive ring
      for (int ring = 0; ring < 3; ring++) begin
        if (state >= LT_MBINIT_PARAM && !hold_receive && !hold_ring[ring] && sideband.take(ring, message)) receive(message);
      end

      // Time out like the DUT when set
      if (timeout > 0 && state_cycle > timeout && (state >= LT_MBINIT_PARAM && state <= LT_MBTRAIN || state == LT_RETRAIN)) begin
        train_error(1, "timeout");
      end

      // Responses first, then requests
      case (state)
        LT_MBINIT_PARAM, LT_MBINIT_LANEID, LT_MBINIT_REPAIR, LT_MBTRAIN, LT_LINKINIT, LT_RETRAIN: begin
          responder_step();
          requester_step();

          // Enter ACTIVE on answering the DUT's LINKINIT, with or without the own response
          if (state == LT_LINKINIT && peer_done) begin
            receiver.reseed();
            enter(LT_ACTIVE);
          end else if (request_done && peer_done) begin
            case (state)
              LT_MBINIT_PARAM: enter(LT_MBINIT_LANEID);
              LT_MBINIT_LANEID: enter(LT_MBINIT_REPAIR);
              LT_MBINIT_REPAIR: enter(LT_MBTRAIN);
              LT_MBTRAIN: enter(LT_LINKINIT);
              LT_RETRAIN: enter(LT_MBINIT_LANEID);
              default: begin
              end
            endcase
          end
        end
        LT_ACTIVE: begin
          responder_step();
          active_step();
          feed_transmitter();
        end
        LT_L1: begin
          if (retrain_wanted) begin
            retrain_wanted = 0;
            retrain_from = LT_L1;
            enter(LT_RETRAIN);
          end
        end
        LT_L2: begin
          if (retrain_wanted) begin
            retrain_wanted = 0;
            enter(LT_RESET);
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
