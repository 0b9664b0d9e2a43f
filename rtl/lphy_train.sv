// Hornero-LPHY training state machine

module lphy_train
  import lphy_pkg::*;
#(
  parameter int COMPARE_LANES = 34
) (
  input  logic clk,
  input  logic rst_n,

  // RDI state and status
  input  logic [3:0] lp_state_req,
  output logic [3:0] pl_state_sts,
  input  logic lp_linkerror,
  output logic pl_inband_pres,
  output logic pl_error,
  output logic pl_cerror,
  output logic pl_nferror,
  output logic pl_trainerror,
  output logic pl_phyinrecenter,
  output logic pl_stallreq,
  input  logic lp_stallack,
  output logic [2:0] pl_speedmode,
  output logic [2:0] pl_lnk_cfg,
  output logic pl_clk_req,
  input  logic lp_clk_ack,
  input  logic lp_wake_req,
  output logic pl_wake_ack,

  // Sideband
  output logic sbinit_start,
  input  logic sbinit_done,
  output logic msg_out_vld,
  input  logic msg_out_rdy,
  output logic [127:0] msg_out,
  input  logic msg_in_vld,
  input  logic [127:0] msg_in,

  // Registers
  input  logic [23:0] timeout,
  input  logic force_x16,
  input  logic retrain,
  output logic [3:0] state,

  // Transmit control
  output logic [1:0] tx_mode,
  output logic tx_accept,
  output logic tx_reseed,
  output logic tx_clk_run,
  input  logic tx_empty,
  output logic [1:0] tx_width,
  output logic tx_reversed,
  output logic [5:0] tx_fail_a,
  output logic tx_fail_a_vld,
  output logic [5:0] tx_fail_b,
  output logic tx_fail_b_vld,

  // Receive control
  output logic [1:0] rx_width,
  output logic [5:0] rx_fail_a,
  output logic rx_fail_a_vld,
  output logic [5:0] rx_fail_b,
  output logic rx_fail_b_vld,
  output logic rx_deliver,
  output logic rx_reseed,
  input  logic rx_ready,
  input  logic rx_reset_seen,
  input  logic rx_overflow,
  input  logic rx_valid_error,
  input  logic sb_link_error,

  // Lane checks
  output logic compare_start,
  output logic compare_phase,
  input  logic compare_done,
  input  logic [33:0] compare_fail,
  output logic laneid_start,
  input  logic laneid_done,
  input  logic [33:0] laneid_match,
  input  logic [33:0] laneid_swap
);

  // Training sub-codes
  localparam logic [3:0] SUB_PARAM = 4'h1;
  localparam logic [3:0] SUB_LANEID_START = 4'h2;
  localparam logic [3:0] SUB_LANEID_RESULT = 4'h3;
  localparam logic [3:0] SUB_REPAIR_APPLY = 4'h4;
  localparam logic [3:0] SUB_COMPARE_START = 4'h5;
  localparam logic [3:0] SUB_COMPARE_RESULT = 4'h6;
  localparam logic [3:0] SUB_TRAIN_APPLY = 4'h7;
  localparam logic [3:0] SUB_LINKINIT = 4'h8;
  localparam logic [3:0] SUB_PM_L1 = 4'h9;
  localparam logic [3:0] SUB_PM_L2 = 4'hA;
  localparam logic [3:0] SUB_RETRAIN = 4'hB;
  localparam logic [3:0] SUB_ERROR = 4'hC;

  // Parts of ACTIVE
  localparam logic [1:0] PHASE_RUN = 2'd0;
  localparam logic [1:0] PHASE_STALL = 2'd1;
  localparam logic [1:0] PHASE_PM = 2'd2;

  // Where a stall leads
  localparam logic [1:0] TARGET_L1 = 2'd0;
  localparam logic [1:0] TARGET_L2 = 2'd1;
  localparam logic [1:0] TARGET_RETRAIN = 2'd2;

  // Partner's power request
  localparam logic [1:0] PM_NONE = 2'd0;
  localparam logic [1:0] PM_L1 = 2'd1;
  localparam logic [1:0] PM_L2 = 2'd2;

  // RESET holds sbinit_start low long enough for clk_sb to see it, then waits
  // for sbinit_done to fall, but never longer than RESET_LIMIT in case the
  // handshake completes meanwhile
  localparam logic [6:0] RESET_LOW = 7'd32;
  localparam logic [6:0] RESET_LIMIT = 7'd96;

  localparam logic RX_TWO_PHASES = COMPARE_LANES < 34;
  localparam logic [5:0] LANE_COUNT = 6'(COMPARE_LANES);

  // Requests of a step and their order
  function automatic logic [2:0] step_count(input logic [3:0] lt, input logic two_phases);
    case (lt)
      LT_MBINIT_LANEID: step_count = 3'd2;
      LT_MBTRAIN: step_count = two_phases ? 3'd5 : 3'd3;
      default: step_count = 3'd1;
    endcase
  endfunction

  function automatic logic [3:0] step_sub(input logic [3:0] lt, input logic [2:0] index, input logic two_phases);
    case (lt)
      LT_MBINIT_PARAM: step_sub = SUB_PARAM;
      LT_MBINIT_LANEID: step_sub = index[0] ? SUB_LANEID_RESULT : SUB_LANEID_START;
      LT_MBINIT_REPAIR: step_sub = SUB_REPAIR_APPLY;
      LT_MBTRAIN: begin
        if (index == 3'd4 || (!two_phases && index == 3'd2)) begin
          step_sub = SUB_TRAIN_APPLY;
        end else if (index[0]) begin
          step_sub = SUB_COMPARE_RESULT;
        end else begin
          step_sub = SUB_COMPARE_START;
        end
      end
      LT_LINKINIT: step_sub = SUB_LINKINIT;
      default: step_sub = SUB_RETRAIN;
    endcase
  endfunction

  // Registered message input
  logic in_vld;
  logic in_req;
  logic in_rsp;
  logic [3:0] in_sub;
  logic [15:0] in_info;
  logic [33:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vld <= 1'b0;
      in_req <= 1'b0;
      in_rsp <= 1'b0;
      in_sub <= '0;
      in_info <= '0;
      in_data <= '0;
    end else begin
      in_vld <= msg_in_vld;
      in_req <= msg_in[SB_CODE_LSB +: 8] == SB_TRAIN_REQ && msg_in[SB_SUB_LSB + 4 +: 4] == 4'h0;
      in_rsp <= msg_in[SB_CODE_LSB +: 8] == SB_TRAIN_RSP && msg_in[SB_SUB_LSB + 4 +: 4] == 4'h0;
      in_sub <= msg_in[SB_SUB_LSB +: 4];
      in_info <= msg_in[SB_INFO_LSB +: 16];
      in_data <= msg_in[64 +: 34];
    end
  end

  // Adapter requests are registered because they arrive late from the RDI pins
  logic [3:0] adapter_request;
  logic clk_ack;
  logic linkerror;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapter_request <= RDI_NOP;
      clk_ack <= 1'b0;
      linkerror <= 1'b0;
    end else begin
      adapter_request <= lp_state_req;
      clk_ack <= lp_clk_ack;
      linkerror <= lp_linkerror;
    end
  end

  // Edges of status inputs
  logic rx_reset_seen_q;
  logic rx_overflow_q;
  logic rx_valid_error_q;
  logic sb_link_error_q;
  logic laneid_done_q;
  logic compare_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_reset_seen_q <= 1'b0;
      rx_overflow_q <= 1'b0;
      rx_valid_error_q <= 1'b0;
      sb_link_error_q <= 1'b0;
      laneid_done_q <= 1'b0;
      compare_done_q <= 1'b0;
    end else begin
      rx_reset_seen_q <= rx_reset_seen;
      rx_overflow_q <= rx_overflow;
      rx_valid_error_q <= rx_valid_error;
      sb_link_error_q <= sb_link_error;
      laneid_done_q <= laneid_done;
      compare_done_q <= compare_done;
    end
  end

  logic rx_reset_rise;
  logic rx_overflow_rise;
  logic rx_valid_error_rise;
  logic laneid_done_rise;
  logic compare_done_rise;

  assign rx_reset_rise = rx_reset_seen && !rx_reset_seen_q;
  assign rx_overflow_rise = rx_overflow && !rx_overflow_q;
  assign rx_valid_error_rise = rx_valid_error && !rx_valid_error_q;
  assign laneid_done_rise = laneid_done && !laneid_done_q;
  assign compare_done_rise = compare_done && !compare_done_q;

  // Training registers
  logic [3:0] state_q;
  logic [3:0] state_n;
  logic [2:0] req_index_q;
  logic [2:0] req_index_n;
  logic req_wait_q;
  logic req_wait_n;
  logic req_pend_q;
  logic req_pend_n;
  logic [3:0] req_sub_q;
  logic [3:0] req_sub_n;
  logic [2:0] rsp_index_q;
  logic [2:0] rsp_index_n;
  logic rsp_hold_q;
  logic rsp_hold_n;
  logic rsp_pend_q;
  logic rsp_pend_n;
  logic [3:0] rsp_sub_q;
  logic [3:0] rsp_sub_n;
  logic rsp_phase_q;
  logic rsp_phase_n;
  logic err_pend_q;
  logic err_pend_n;
  logic tx_two_q;
  logic tx_two_n;
  logic [33:0] failed_q;
  logic [33:0] failed_n;
  logic decided_q;
  logic decided_n;
  logic lane_id_q;
  logic lane_id_n;
  logic pattern_q;
  logic pattern_n;
  logic pattern_next_q;
  logic pattern_next_n;
  logic laneid_seen_q;
  logic laneid_seen_n;
  logic compare_seen_q;
  logic compare_seen_n;
  logic [1:0] phase_q;
  logic [1:0] phase_n;
  logic [1:0] target_q;
  logic [1:0] target_n;
  logic enter_n;
  logic stall_acked_q;
  logic stall_acked_n;
  logic [1:0] settle_q;
  logic [1:0] settle_n;
  logic [1:0] partner_pm_q;
  logic [1:0] partner_pm_n;
  logic pm_answered_q;
  logic pm_answered_n;
  logic partner_retrain_q;
  logic partner_retrain_n;
  logic from_active_q;
  logic from_active_n;
  logic wake_q;
  logic wake_n;
  logic release_q;
  logic release_n;
  logic [6:0] reset_count_q;
  logic [6:0] reset_count_n;
  logic inband_q;
  logic inband_n;
  logic retraining_q;
  logic retraining_n;
  logic tx_live_q;
  logic tx_live_n;
  logic tx_start;
  logic retrain_held_q;
  logic retrain_held_n;
  logic send_error;
  logic map_start;

  // Message output register
  logic out_vld_q;
  logic out_vld_n;
  logic out_rsp_q;
  logic out_rsp_n;
  logic [3:0] out_sub_q;
  logic [3:0] out_sub_n;
  logic [15:0] out_info_q;
  logic [15:0] out_info_n;
  logic [33:0] out_data_q;
  logic [33:0] out_data_n;
  logic load_rsp;
  logic load_error;
  logic load_req;

  // Lane map and link configuration
  logic [1:0] tx_width_n;
  logic tx_reversed_n;
  logic [5:0] tx_fail_a_n;
  logic tx_fail_a_vld_n;
  logic [5:0] tx_fail_b_n;
  logic tx_fail_b_vld_n;
  logic [1:0] rx_width_n;
  logic [5:0] rx_fail_a_n;
  logic rx_fail_a_vld_n;
  logic [5:0] rx_fail_b_n;
  logic rx_fail_b_vld_n;
  logic [2:0] pl_lnk_cfg_n;

  // Lane check units
  logic reversal_done;
  logic reversed;
  logic map_done;
  logic map_ok;
  logic [1:0] map_width;
  logic [5:0] map_fail_a;
  logic map_fail_a_vld;
  logic [5:0] map_fail_b;
  logic map_fail_b_vld;
  logic timer_expired;
  logic timer_run;
  logic timer_restart;

  lphy_train_reversal u_reversal (
    .clk(clk),
    .rst_n(rst_n),
    .start(laneid_done_rise),
    .match(laneid_match),
    .swap(laneid_swap),
    .done(reversal_done),
    .reversed(reversed)
  );

  lphy_train_map u_map (
    .clk(clk),
    .rst_n(rst_n),
    .start(map_start),
    .force_x16(force_x16),
    .failed(failed_q),
    .done(map_done),
    .ok(map_ok),
    .width(map_width),
    .fail_a(map_fail_a),
    .fail_a_vld(map_fail_a_vld),
    .fail_b(map_fail_b),
    .fail_b_vld(map_fail_b_vld)
  );

  lphy_train_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .restart(timer_restart),
    .run(timer_run),
    .limit(timeout),
    .expired(timer_expired)
  );

  // Message classification
  logic stepping;
  logic active;
  logic listening;
  logic [2:0] req_count;
  logic [2:0] rsp_count;
  logic [3:0] req_expect;
  logic [3:0] rsp_expect;
  logic rsp_busy;
  logic in_compare;
  logic in_pm;
  logic step_req_ok;
  logic step_rsp_ok;
  logic stale_pm;
  logic active_retrain_req;
  logic active_pm_req;
  logic active_pm_rsp;
  logic active_linkinit_rsp;
  logic linkinit_answer;
  logic l1_retrain_req;
  logic error_msg;
  logic msg_unexpected;
  logic request_ready;
  logic hold_ready;
  logic req_half_done;
  logic rsp_half_done;
  logic step_complete;
  logic pm_complete;
  logic result_param;
  logic result_laneid;
  logic result_compare;
  logic retrain_cause;
  logic pm_cause;
  logic [3:0] pm_sub;

  assign stepping = state_q == LT_MBINIT_PARAM || state_q == LT_MBINIT_LANEID
                    || state_q == LT_MBINIT_REPAIR || state_q == LT_MBTRAIN
                    || state_q == LT_LINKINIT || state_q == LT_RETRAIN;
  assign active = state_q == LT_ACTIVE;
  assign listening = state_q != LT_RESET && state_q != LT_SBINIT && state_q != LT_TRAINERROR;
  assign req_count = step_count(state_q, tx_two_q);
  assign rsp_count = step_count(state_q, RX_TWO_PHASES);
  assign req_expect = step_sub(state_q, req_index_q, tx_two_q);
  assign rsp_expect = step_sub(state_q, rsp_index_q, RX_TWO_PHASES);
  assign rsp_busy = rsp_hold_q || rsp_pend_q || (out_vld_q && out_rsp_q);
  assign in_compare = in_sub == SUB_COMPARE_START || in_sub == SUB_COMPARE_RESULT;
  assign in_pm = in_sub == SUB_PM_L1 || in_sub == SUB_PM_L2;
  assign pm_sub = target_q == TARGET_L2 ? SUB_PM_L2 : SUB_PM_L1;

  assign step_req_ok = in_vld && in_req && stepping && in_sub == rsp_expect
                       && rsp_index_q < rsp_count && !rsp_busy
                       && (!in_compare || in_info[0] == rsp_index_q[1]);
  assign step_rsp_ok = in_vld && in_rsp && stepping && req_wait_q && in_sub == req_expect
                       && req_index_q < req_count
                       && (!in_compare || in_info[0] == req_index_q[1]);
  assign result_param = in_vld && in_rsp && in_sub == SUB_PARAM;
  assign result_laneid = in_vld && in_rsp && in_sub == SUB_LANEID_RESULT;
  assign result_compare = in_vld && in_rsp && in_sub == SUB_COMPARE_RESULT;
  assign stale_pm = in_vld && in_req && state_q == LT_RETRAIN && in_pm
                    && from_active_q && !partner_retrain_q;
  assign active_retrain_req = in_vld && in_req && active && in_sub == SUB_RETRAIN && !rsp_busy;
  assign active_pm_req = in_vld && in_req && active && in_pm && partner_pm_q == PM_NONE && !rsp_busy;
  assign active_pm_rsp = in_vld && in_rsp && active && phase_q == PHASE_PM && req_wait_q && in_sub == pm_sub;
  assign active_linkinit_rsp = in_vld && in_rsp && active && !tx_live_q && req_wait_q && in_sub == SUB_LINKINIT;
  assign l1_retrain_req = in_vld && in_req && state_q == LT_L1 && in_sub == SUB_RETRAIN && !wake_q;
  assign error_msg = in_vld && in_req && listening && in_sub == SUB_ERROR;
  assign msg_unexpected = in_vld && listening && !error_msg && !step_req_ok && !step_rsp_ok
                          && !stale_pm && !active_retrain_req && !active_pm_req
                          && !active_pm_rsp && !active_linkinit_rsp && !l1_retrain_req;

  // A step ends in the cycle of the event that completes it, because the partner's
  // next request can follow its last response back to back
  assign req_half_done = (req_index_q == req_count && !req_wait_q)
                         || (step_rsp_ok && req_index_q + 3'd1 == req_count);
  assign rsp_half_done = rsp_index_q == rsp_count && !rsp_busy;
  assign step_complete = stepping && req_half_done && rsp_half_done;

  // The receive side starts in the cycle the answer to the partner's LINKINIT is
  // presented, so the partner can send as soon as it has the answer
  assign linkinit_answer = state_q == LT_LINKINIT && rsp_pend_q && (!out_vld_q || msg_out_rdy);
  assign pm_complete = active && phase_q == PHASE_PM && (pm_answered_q || active_pm_rsp)
                       && partner_pm_q != PM_NONE && !rsp_busy;

  assign retrain_cause = retrain || adapter_request == RDI_RETRAIN || rx_reset_rise || rx_overflow_rise
                         || rx_valid_error_rise || retrain_held_q;
  assign pm_cause = adapter_request == RDI_L1 || adapter_request == RDI_L2;

  // Requester may send its next request
  always_comb begin
    case (state_q)
      LT_MBINIT_REPAIR: request_ready = decided_q;
      LT_MBTRAIN: request_ready = req_expect != SUB_TRAIN_APPLY || decided_q;
      LT_LINKINIT: request_ready = adapter_request == RDI_ACTIVE;
      default: request_ready = 1'b1;
    endcase
  end

  // Responder may answer the adapter_request it holds
  always_comb begin
    case (rsp_sub_q)
      SUB_LANEID_START: hold_ready = rx_ready;
      SUB_LANEID_RESULT: hold_ready = laneid_seen_q && reversal_done;
      SUB_COMPARE_RESULT: hold_ready = compare_seen_q;
      SUB_LINKINIT: hold_ready = adapter_request == RDI_ACTIVE;
      default: hold_ready = 1'b0;
    endcase
  end

  assign timer_run = state_q == LT_MBINIT_PARAM || state_q == LT_MBINIT_LANEID
                     || state_q == LT_MBINIT_REPAIR || state_q == LT_MBTRAIN
                     || state_q == LT_RETRAIN || (active && phase_q == PHASE_PM)
                     || (active && phase_q == PHASE_RUN && !tx_live_q);

  // Next state
  always_comb begin
    state_n = state_q;
    req_index_n = req_index_q;
    req_wait_n = req_wait_q;
    req_pend_n = req_pend_q;
    req_sub_n = req_sub_q;
    rsp_index_n = rsp_index_q;
    rsp_hold_n = rsp_hold_q;
    rsp_pend_n = rsp_pend_q;
    rsp_sub_n = rsp_sub_q;
    rsp_phase_n = rsp_phase_q;
    err_pend_n = err_pend_q;
    tx_two_n = tx_two_q;
    failed_n = failed_q;
    decided_n = decided_q;
    lane_id_n = lane_id_q;
    pattern_n = pattern_q || pattern_next_q;
    pattern_next_n = 1'b0;
    laneid_seen_n = laneid_seen_q || laneid_done_rise;
    compare_seen_n = compare_seen_q || compare_done_rise;
    phase_n = phase_q;
    target_n = target_q;
    enter_n = 1'b0;
    tx_live_n = tx_live_q;
    tx_start = 1'b0;
    retrain_held_n = retrain_held_q;
    stall_acked_n = stall_acked_q;
    settle_n = settle_q;
    partner_pm_n = partner_pm_q;
    pm_answered_n = pm_answered_q;
    partner_retrain_n = partner_retrain_q;
    from_active_n = from_active_q;
    wake_n = wake_q;
    release_n = release_q || (state_q == LT_TRAINERROR && adapter_request != RDI_ACTIVE);
    reset_count_n = (state_q == LT_RESET && reset_count_q != RESET_LIMIT) ? reset_count_q + 7'd1 : reset_count_q;
    tx_width_n = tx_width;
    tx_reversed_n = tx_reversed;
    tx_fail_a_n = tx_fail_a;
    tx_fail_a_vld_n = tx_fail_a_vld;
    tx_fail_b_n = tx_fail_b;
    tx_fail_b_vld_n = tx_fail_b_vld;
    rx_width_n = rx_width;
    rx_fail_a_n = rx_fail_a;
    rx_fail_a_vld_n = rx_fail_a_vld;
    rx_fail_b_n = rx_fail_b;
    rx_fail_b_vld_n = rx_fail_b_vld;
    pl_lnk_cfg_n = pl_lnk_cfg;
    send_error = 1'b0;
    map_start = 1'b0;

    // Requester issues its next request
    if (stepping && !req_wait_q && !req_pend_q && req_index_q < req_count && request_ready) begin
      req_pend_n = 1'b1;
      req_wait_n = 1'b1;
      req_sub_n = req_expect;
    end

    // Responder ends a wait
    if (rsp_hold_q && hold_ready) begin
      rsp_hold_n = 1'b0;
      rsp_pend_n = 1'b1;
    end

    // Requester takes a response
    if (step_rsp_ok) begin
      req_index_n = req_index_q + 3'd1;
      req_wait_n = 1'b0;
      case (in_sub)
        SUB_LANEID_START: lane_id_n = 1'b1;
        SUB_LANEID_RESULT: lane_id_n = 1'b0;
        SUB_COMPARE_START: pattern_next_n = 1'b1;
        SUB_LINKINIT: begin
          tx_live_n = 1'b1;
          tx_start = 1'b1;
        end
        SUB_COMPARE_RESULT: begin
          pattern_n = 1'b0;
          map_start = req_index_q + 3'd2 == req_count;
          decided_n = 1'b0;
        end
        default: begin
        end
      endcase
    end

    // Results are taken from every response of their kind, because an unexpected one
    // ends in TRAINERROR anyway and a short decode keeps the 34-bit update fast
    if (result_laneid) begin
      tx_reversed_n = in_info[0];
      failed_n = in_data;
    end
    if (result_compare) begin
      failed_n = failed_q | in_data;
    end
    if (result_param) begin
      tx_two_n = in_info[5:0] < 6'd34;
    end

    // Responder takes a request
    if (step_req_ok) begin
      rsp_index_n = rsp_index_q + 3'd1;
      rsp_sub_n = in_sub;
      rsp_phase_n = in_info[0];
      case (in_sub)
        SUB_LANEID_START: rsp_hold_n = 1'b1;
        SUB_LANEID_RESULT: rsp_hold_n = 1'b1;
        SUB_COMPARE_RESULT: rsp_hold_n = 1'b1;
        SUB_LINKINIT: rsp_hold_n = 1'b1;
        SUB_COMPARE_START: begin
          rsp_pend_n = 1'b1;
          compare_seen_n = 1'b0;
        end
        SUB_REPAIR_APPLY, SUB_TRAIN_APPLY: begin
          rsp_pend_n = 1'b1;
          rx_width_n = in_info[1:0];
          rx_fail_a_n = in_info[7:2];
          rx_fail_a_vld_n = in_info[8];
          rx_fail_b_n = in_info[14:9];
          rx_fail_b_vld_n = in_info[15];
        end
        SUB_RETRAIN: begin
          rsp_pend_n = 1'b1;
          partner_retrain_n = 1'b1;
        end
        default: rsp_pend_n = 1'b1;
      endcase
    end

    // Lane ID check starts with the answer to LANEID_START
    if (rsp_hold_q && hold_ready && rsp_sub_q == SUB_LANEID_START) begin
      laneid_seen_n = 1'b0;
    end

    // Lane map chosen
    if (map_done && map_ok) begin
      decided_n = 1'b1;
      tx_width_n = map_width;
      if (tx_reversed) begin
        tx_fail_a_n = map_fail_b_vld ? 6'd33 - map_fail_b : 6'd33 - map_fail_a;
        tx_fail_b_n = 6'd33 - map_fail_a;
      end else begin
        tx_fail_a_n = map_fail_a;
        tx_fail_b_n = map_fail_b;
      end
      tx_fail_a_vld_n = map_fail_a_vld;
      tx_fail_b_vld_n = map_fail_b_vld;
    end

    // Step complete
    if (step_complete) begin
      case (state_q)
        LT_MBINIT_PARAM: state_n = LT_MBINIT_LANEID;
        LT_MBINIT_LANEID: begin
          state_n = LT_MBINIT_REPAIR;
          map_start = 1'b1;
        end
        LT_MBINIT_REPAIR: state_n = LT_MBTRAIN;
        LT_MBTRAIN: state_n = LT_LINKINIT;
        LT_RETRAIN: begin
          state_n = LT_MBINIT_LANEID;
          partner_retrain_n = 1'b0;
        end
        default: begin
        end
      endcase
    end

    // Enter ACTIVE with the answer to the partner's LINKINIT
    if (linkinit_answer) begin
      state_n = LT_ACTIVE;
      enter_n = 1'b1;
      phase_n = PHASE_RUN;
      stall_acked_n = 1'b0;
      partner_pm_n = PM_NONE;
      pm_answered_n = 1'b0;
      partner_retrain_n = 1'b0;
      pl_lnk_cfg_n = (tx_width != WIDTH_X32 || rx_width != WIDTH_X32) ? 3'b010 : 3'b011;
    end

    // Active
    if (active) begin
      if (active_retrain_req) begin
        rsp_pend_n = 1'b1;
        rsp_sub_n = SUB_RETRAIN;
        partner_retrain_n = 1'b1;
      end
      if (active_pm_req) begin
        partner_pm_n = in_sub == SUB_PM_L2 ? PM_L2 : PM_L1;
        if (phase_q == PHASE_PM) begin
          rsp_pend_n = 1'b1;
          rsp_sub_n = in_sub;
        end
      end
      if (active_pm_rsp) begin
        pm_answered_n = 1'b1;
        req_wait_n = 1'b0;
      end
      if (active_linkinit_rsp) begin
        req_wait_n = 1'b0;
        tx_live_n = 1'b1;
        tx_start = 1'b1;
      end

      // Hold a one-cycle retrain cause until the transmit side has started
      if (!tx_live_q && (retrain || rx_reset_rise || rx_overflow_rise || rx_valid_error_rise)) begin
        retrain_held_n = 1'b1;
      end

      case (phase_q)
        PHASE_RUN: begin
          if (active_retrain_req || (tx_live_q && retrain_cause)) begin
            phase_n = PHASE_STALL;
            target_n = TARGET_RETRAIN;
          end else if (tx_live_q && pm_cause) begin
            phase_n = PHASE_STALL;
            target_n = adapter_request == RDI_L2 ? TARGET_L2 : TARGET_L1;
          end
        end

        PHASE_STALL: begin
          if (!stall_acked_q && lp_stallack) begin
            stall_acked_n = 1'b1;
            settle_n = 2'd3;
          end
          if (stall_acked_q && settle_q != 2'd0) begin
            settle_n = settle_q - 2'd1;
          end

          // A retrain overrides a power adapter_request until the stall is done
          if (target_q != TARGET_RETRAIN && (active_retrain_req || retrain_cause)) begin
            target_n = TARGET_RETRAIN;
          end else if (stall_acked_q && settle_q == 2'd0 && tx_empty) begin
            if (target_q == TARGET_RETRAIN) begin
              state_n = LT_RETRAIN;
              from_active_n = 1'b1;
            end else begin
              phase_n = PHASE_PM;
              req_pend_n = 1'b1;
              req_wait_n = 1'b1;
              req_sub_n = pm_sub;
              // Answer a partner request kept earlier or taken in this cycle
              if (partner_pm_n != PM_NONE) begin
                rsp_pend_n = 1'b1;
                rsp_sub_n = partner_pm_n == PM_L2 ? SUB_PM_L2 : SUB_PM_L1;
              end
            end
          end
        end

        default: begin
          if (active_retrain_req) begin
            state_n = LT_RETRAIN;
            from_active_n = 1'b1;
          end else if (pm_complete) begin
            state_n = (target_q == TARGET_L2 && partner_pm_q == PM_L2) ? LT_L2 : LT_L1;
          end
        end
      endcase
    end

    // L1, woken by the adapter or the partner
    if (state_q == LT_L1) begin
      if (l1_retrain_req) begin
        wake_n = 1'b1;
      end
      if (adapter_request == RDI_ACTIVE || (wake_q && clk_ack)) begin
        state_n = LT_RETRAIN;
        from_active_n = 1'b0;
        partner_retrain_n = wake_q || l1_retrain_req;
        if (wake_q || l1_retrain_req) begin
          rsp_pend_n = 1'b1;
          rsp_sub_n = SUB_RETRAIN;
        end
      end
    end

    // L2 is left only through RESET
    if (state_q == LT_L2 && adapter_request == RDI_ACTIVE) begin
      state_n = LT_RESET;
    end

    // TRAINERROR is left when the adapter changes its adapter_request to Active
    if (state_q == LT_TRAINERROR && release_q && !linkerror && adapter_request == RDI_ACTIVE) begin
      state_n = LT_RESET;
    end

    if (state_q == LT_RESET && reset_count_q > RESET_LOW + 7'd1 && (!sbinit_done || reset_count_q == RESET_LIMIT)) begin
      state_n = LT_SBINIT;
    end

    if (state_q == LT_SBINIT && sbinit_done) begin
      state_n = LT_MBINIT_PARAM;
    end

    // Errors, in rising priority
    if (timer_expired || (map_done && !map_ok) || msg_unexpected) begin
      state_n = LT_TRAINERROR;
      send_error = 1'b1;
    end
    if (error_msg) begin
      state_n = LT_TRAINERROR;
      send_error = 1'b0;
    end
    if (linkerror && state_q != LT_TRAINERROR) begin
      state_n = LT_TRAINERROR;
      send_error = 1'b1;
    end

    // Sideband restart
    if (!sbinit_done && stepping) begin
      state_n = LT_RESET;
    end
    if (!sbinit_done && active) begin
      state_n = LT_RESET;
    end
    if (state_q == LT_L1 || state_q == LT_L2) begin
      if (!sbinit_done) begin
        wake_n = 1'b1;
      end
      if (!sbinit_done && (clk_ack || adapter_request == RDI_ACTIVE)) begin
        state_n = LT_RESET;
      end
    end

    // Clear the step on every state change
    if (state_n != state_q) begin
      req_index_n = '0;
      rsp_index_n = {2'b00, state_n == LT_RETRAIN && partner_retrain_n};
      rsp_hold_n = 1'b0;
      decided_n = 1'b0;
      lane_id_n = 1'b0;
      pattern_n = 1'b0;
      pattern_next_n = 1'b0;
      wake_n = 1'b0;
      release_n = 1'b0;
      reset_count_n = '0;
      retrain_held_n = 1'b0;

      // Keep the LINKINIT request open into ACTIVE
      if (state_n != LT_ACTIVE) begin
        req_wait_n = 1'b0;
        req_pend_n = 1'b0;
        tx_live_n = 1'b0;
        phase_n = PHASE_RUN;
        stall_acked_n = 1'b0;
      end
    end

    // Entry to TRAINERROR drops every open message except one already presented
    if (state_n == LT_TRAINERROR && state_q != LT_TRAINERROR) begin
      rsp_pend_n = 1'b0;
      err_pend_n = send_error;
    end

    // Entry to RESET withdraws everything and forgets the trained link
    if (state_n == LT_RESET) begin
      rsp_pend_n = 1'b0;
      err_pend_n = 1'b0;
      tx_width_n = WIDTH_X32;
      tx_reversed_n = 1'b0;
      tx_fail_a_vld_n = 1'b0;
      tx_fail_b_vld_n = 1'b0;
      rx_width_n = WIDTH_X32;
      rx_fail_a_vld_n = 1'b0;
      rx_fail_b_vld_n = 1'b0;
      pl_lnk_cfg_n = 3'b000;
    end
  end

  // Present the next message, responses first
  always_comb begin
    out_vld_n = out_vld_q && !msg_out_rdy;
    out_rsp_n = out_rsp_q;
    out_sub_n = out_sub_q;
    out_info_n = out_info_q;
    out_data_n = out_data_q;
    load_rsp = 1'b0;
    load_error = 1'b0;
    load_req = 1'b0;
    if (!out_vld_n) begin
      out_info_n = '0;
      out_data_n = '0;
      if (rsp_pend_q) begin
        load_rsp = 1'b1;
        out_vld_n = 1'b1;
        out_rsp_n = 1'b1;
        out_sub_n = rsp_sub_q;
        case (rsp_sub_q)
          SUB_PARAM: out_info_n[5:0] = LANE_COUNT;
          SUB_LANEID_RESULT: begin
            out_info_n[0] = reversed;
            out_data_n = ~(laneid_match | laneid_swap);
          end
          SUB_COMPARE_START: out_info_n[0] = rsp_phase_q;
          SUB_COMPARE_RESULT: begin
            out_info_n[0] = rsp_phase_q;
            out_data_n = compare_fail;
          end
          default: begin
          end
        endcase
      end else if (err_pend_q) begin
        load_error = 1'b1;
        out_vld_n = 1'b1;
        out_rsp_n = 1'b0;
        out_sub_n = SUB_ERROR;
      end else if (req_pend_q) begin
        load_req = 1'b1;
        out_vld_n = 1'b1;
        out_rsp_n = 1'b0;
        out_sub_n = req_sub_q;
        case (req_sub_q)
          SUB_COMPARE_START, SUB_COMPARE_RESULT: out_info_n[0] = req_index_q[1];
          SUB_REPAIR_APPLY, SUB_TRAIN_APPLY: begin
            out_info_n[1:0] = map_width;
            out_info_n[7:2] = map_fail_a;
            out_info_n[8] = map_fail_a_vld;
            out_info_n[14:9] = map_fail_b;
            out_info_n[15] = map_fail_b_vld;
          end
          default: begin
          end
        endcase
      end
    end

    // Withdraw on entry to RESET
    if (state_n == LT_RESET) begin
      out_vld_n = 1'b0;
    end
  end

  // Training registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LT_RESET;
      req_index_q <= '0;
      req_wait_q <= 1'b0;
      req_pend_q <= 1'b0;
      req_sub_q <= '0;
      rsp_index_q <= '0;
      rsp_hold_q <= 1'b0;
      rsp_pend_q <= 1'b0;
      rsp_sub_q <= '0;
      rsp_phase_q <= 1'b0;
      err_pend_q <= 1'b0;
      tx_two_q <= 1'b0;
      failed_q <= '0;
      decided_q <= 1'b0;
      lane_id_q <= 1'b0;
      pattern_q <= 1'b0;
      pattern_next_q <= 1'b0;
      laneid_seen_q <= 1'b0;
      compare_seen_q <= 1'b0;
      phase_q <= PHASE_RUN;
      target_q <= TARGET_L1;
      stall_acked_q <= 1'b0;
      settle_q <= '0;
      partner_pm_q <= PM_NONE;
      pm_answered_q <= 1'b0;
      partner_retrain_q <= 1'b0;
      from_active_q <= 1'b0;
      wake_q <= 1'b0;
      release_q <= 1'b0;
      reset_count_q <= '0;
      timer_restart <= 1'b0;
      inband_q <= 1'b0;
      retraining_q <= 1'b0;
      tx_live_q <= 1'b0;
      retrain_held_q <= 1'b0;
      out_vld_q <= 1'b0;
      out_rsp_q <= 1'b0;
      out_sub_q <= '0;
      out_info_q <= '0;
      out_data_q <= '0;
    end else begin
      state_q <= state_n;
      req_index_q <= req_index_n;
      req_wait_q <= req_wait_n;
      req_pend_q <= req_pend_n && !load_req;
      req_sub_q <= req_sub_n;
      rsp_index_q <= rsp_index_n;
      rsp_hold_q <= rsp_hold_n;
      rsp_pend_q <= rsp_pend_n && !load_rsp;
      rsp_sub_q <= rsp_sub_n;
      rsp_phase_q <= rsp_phase_n;
      err_pend_q <= err_pend_n && !load_error;
      tx_two_q <= tx_two_n;
      failed_q <= failed_n;
      decided_q <= decided_n;
      lane_id_q <= lane_id_n;
      pattern_q <= pattern_n;
      pattern_next_q <= pattern_next_n;
      laneid_seen_q <= laneid_seen_n;
      compare_seen_q <= compare_seen_n;
      phase_q <= phase_n;
      target_q <= target_n;
      stall_acked_q <= stall_acked_n;
      settle_q <= settle_n;
      partner_pm_q <= partner_pm_n;
      pm_answered_q <= pm_answered_n;
      partner_retrain_q <= partner_retrain_n;
      from_active_q <= from_active_n;
      wake_q <= wake_n;
      release_q <= release_n;
      reset_count_q <= reset_count_n;
      timer_restart <= state_n != state_q || (phase_n == PHASE_PM && phase_q != PHASE_PM);
      inband_q <= inband_n;
      retraining_q <= retraining_n;
      tx_live_q <= tx_live_n;
      retrain_held_q <= retrain_held_n;
      out_vld_q <= out_vld_n;
      out_rsp_q <= out_rsp_n;
      out_sub_q <= out_sub_n;
      out_info_q <= out_info_n;
      out_data_q <= out_data_n;
    end
  end

  assign inband_n = (inband_q || state_n == LT_LINKINIT) && state_n != LT_RESET && state_n != LT_TRAINERROR;

  // Mark the mainband states reached from RETRAIN, which report Retrain
  assign retraining_n = (retraining_q || state_n == LT_RETRAIN) && state_n != LT_RESET
                        && state_n != LT_ACTIVE && state_n != LT_TRAINERROR;

  // Registered outputs
  logic [3:0] status_n;
  logic active_n;

  assign active_n = state_n == LT_ACTIVE && !enter_n;

  always_comb begin
    case (state_n)
      LT_ACTIVE: status_n = enter_n ? pl_state_sts : RDI_ACTIVE;
      LT_L1: status_n = RDI_L1;
      LT_L2: status_n = RDI_L2;
      LT_RETRAIN: status_n = RDI_RETRAIN;
      LT_TRAINERROR: status_n = RDI_LINKERROR;
      LT_RESET, LT_SBINIT: status_n = RDI_RESET;
      default: status_n = retraining_n ? RDI_RETRAIN : RDI_RESET;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LT_RESET;
      pl_state_sts <= RDI_RESET;
      pl_inband_pres <= 1'b0;
      pl_error <= 1'b0;
      pl_nferror <= 1'b0;
      pl_trainerror <= 1'b0;
      pl_phyinrecenter <= 1'b0;
      pl_stallreq <= 1'b0;
      pl_lnk_cfg <= 3'b000;
      pl_clk_req <= 1'b0;
      pl_wake_ack <= 1'b0;
      sbinit_start <= 1'b0;
      tx_mode <= TXMODE_IDLE;
      tx_accept <= 1'b0;
      tx_reseed <= 1'b0;
      tx_clk_run <= 1'b0;
      tx_width <= WIDTH_X32;
      tx_reversed <= 1'b0;
      tx_fail_a <= '0;
      tx_fail_a_vld <= 1'b0;
      tx_fail_b <= '0;
      tx_fail_b_vld <= 1'b0;
      rx_width <= WIDTH_X32;
      rx_fail_a <= '0;
      rx_fail_a_vld <= 1'b0;
      rx_fail_b <= '0;
      rx_fail_b_vld <= 1'b0;
      rx_deliver <= 1'b0;
      rx_reseed <= 1'b0;
      compare_start <= 1'b0;
      compare_phase <= 1'b0;
      laneid_start <= 1'b0;
    end else begin
      state <= state_n;
      pl_state_sts <= status_n;
      pl_inband_pres <= inband_n;
      pl_error <= active && (rx_valid_error_rise || rx_overflow_rise);
      pl_nferror <= sb_link_error && !sb_link_error_q;
      pl_trainerror <= state_n == LT_TRAINERROR;
      pl_phyinrecenter <= state_n == LT_SBINIT || state_n == LT_MBINIT_PARAM
                          || state_n == LT_MBINIT_LANEID || state_n == LT_MBINIT_REPAIR
                          || state_n == LT_MBTRAIN || state_n == LT_RETRAIN;
      pl_stallreq <= state_n == LT_ACTIVE && phase_n != PHASE_RUN;
      pl_lnk_cfg <= pl_lnk_cfg_n;
      pl_clk_req <= (state_n != LT_L1 && state_n != LT_L2) || wake_n;
      pl_wake_ack <= lp_wake_req;
      sbinit_start <= (state_n == LT_RESET && reset_count_n >= RESET_LOW) || state_n == LT_SBINIT;

      // Transmit lanes
      if (tx_live_q && tx_live_n) begin
        tx_mode <= TXMODE_DATA;
      end else if (lane_id_n) begin
        tx_mode <= TXMODE_LANEID;
      end else if (pattern_n) begin
        tx_mode <= TXMODE_PATTERN;
      end else begin
        tx_mode <= TXMODE_IDLE;
      end
      tx_accept <= active_n && tx_live_q && !stall_acked_n;
      tx_reseed <= pattern_next_n || tx_start;
      // Keep the forwarded clock into ACTIVE until the transmit side starts,
      // because the partner flushes its lane buffer on it when it enters Active
      tx_clk_run <= state_n == LT_MBINIT_PARAM || state_n == LT_MBINIT_LANEID
                    || state_n == LT_MBINIT_REPAIR || state_n == LT_MBTRAIN
                    || state_n == LT_LINKINIT || state_n == LT_RETRAIN
                    || (state_n == LT_ACTIVE && !tx_live_n);
      tx_width <= tx_width_n;
      tx_reversed <= tx_reversed_n;
      tx_fail_a <= tx_fail_a_n;
      tx_fail_a_vld <= tx_fail_a_vld_n;
      tx_fail_b <= tx_fail_b_n;
      tx_fail_b_vld <= tx_fail_b_vld_n;

      // Receive lanes
      rx_width <= rx_width_n;
      rx_fail_a <= rx_fail_a_n;
      rx_fail_a_vld <= rx_fail_a_vld_n;
      rx_fail_b <= rx_fail_b_n;
      rx_fail_b_vld <= rx_fail_b_vld_n;
      rx_deliver <= active_n;
      rx_reseed <= enter_n;
      compare_start <= step_req_ok && in_sub == SUB_COMPARE_START;
      compare_phase <= step_req_ok && in_sub == SUB_COMPARE_START ? in_info[0] : compare_phase;
      laneid_start <= rsp_hold_q && hold_ready && rsp_sub_q == SUB_LANEID_START;
    end
  end

  assign pl_cerror = 1'b0;
  assign pl_speedmode = 3'b011;

  // Message out
  assign msg_out_vld = out_vld_q;
  assign msg_out[SB_CODE_LSB +: 8] = out_rsp_q ? SB_TRAIN_RSP : SB_TRAIN_REQ;
  assign msg_out[SB_SUB_LSB +: 8] = {4'h0, out_sub_q};
  assign msg_out[SB_INFO_LSB +: 16] = out_info_q;
  assign msg_out[SB_CREDIT_LSB +: 6] = 6'd0;
  assign msg_out[SB_DP_BIT] = out_rsp_q && (out_sub_q == SUB_LANEID_RESULT || out_sub_q == SUB_COMPARE_RESULT);
  assign msg_out[SB_DL_BIT] = out_rsp_q && (out_sub_q == SUB_LANEID_RESULT || out_sub_q == SUB_COMPARE_RESULT);
  assign msg_out[63:SB_TAG_LSB] = '0;
  assign msg_out[127:64] = {30'd0, out_data_q};

endmodule
