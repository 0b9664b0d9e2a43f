// Behavioural die-to-die adapter on the RDI

module lphy_tb_adapter
  import lphy_tb_pkg::*;
(
  input  logic clk,

  // Main data path
  output logic lp_irdy,
  output logic lp_valid,
  output logic [511:0] lp_data,
  input  logic pl_trdy,
  input  logic pl_valid,
  input  logic [511:0] pl_data,

  // State and status
  output logic [3:0] lp_state_req,
  input  logic [3:0] pl_state_sts,
  output logic lp_linkerror,
  input  logic pl_inband_pres,
  input  logic pl_error,
  input  logic pl_cerror,
  input  logic pl_nferror,
  input  logic pl_trainerror,
  input  logic pl_phyinrecenter,
  input  logic pl_stallreq,
  output logic lp_stallack,
  input  logic [2:0] pl_speedmode,
  input  logic [2:0] pl_lnk_cfg,
  input  logic pl_clk_req,
  output logic lp_clk_ack,
  output logic lp_wake_req,
  input  logic pl_wake_ack,

  // Configuration interface
  output logic [31:0] lp_cfg,
  output logic lp_cfg_vld,
  output logic lp_cfg_crd,
  input  logic [31:0] pl_cfg,
  input  logic pl_cfg_vld,
  input  logic pl_cfg_crd,
  input  logic pl_cfg_rdy
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.2;
  localparam logic [3:0] STATE_ACTIVE = 4'h1;
  localparam int RX_RESET_CUT_EDGES = 4;
  localparam int CFG_CREDIT_BOUND = 150000;

  // Beats to send, accepted and delivered
  logic [511:0] pending[$];
  beat_t accepted[$];
  beat_t delivered[$];
  longint cycle = 0;
  int beats_accepted = 0;
  int beats_delivered = 0;

  // Behaviour switches
  int clk_ack_delay = 0;
  int clk_req_cycles = 0;
  int clk_req_in_low_power = 0;
  bit x16 = 0;
  bit rx_x16 = 0;
  bit hold_stallack = 0;

  // Start in reset, so that the ready, delivery and wake checks wait until the bench's first reset ends. A
  // netlist's registers hold random values until a reset has acted.
  bit in_reset = 1;

  // Wake request pattern and its acknowledge one cycle later
  logic wake_sampled = 1'b0;
  int cycles_out_of_reset = 0;
  int wake_checks = 0;

  // Handshake state
  int beat_in_flit = 0;
  bit stall_seen = 0;
  int delivered_in_flit = 0;
  beat_t flit_beats[$];
  int flits_cut = 0;
  int flits_cut_by_rx_reset = 0;
  int rx_reset_cut_edge = 0;
  int beats_discarded = 0;
  bit rx_reset_quiet = 0;
  int rx_reset_edges = 0;
  longint last_delivery = 0;
  longint stallack_cycle = -1;
  longint last_accept = -10;
  bit last_trdy = 0;
  bit presented = 0;

  // Configuration interface: messages to send and received
  message_t cfg_pending[$];
  message_t cfg_received[$];
  longint cfg_received_cycle[$];
  longint cfg_last_word_cycle = 0;
  int cfg_credits = 0;
  int cfg_credits_seen = 0;
  int phy_credits = 0;
  int cfg_credit_limit = 15;
  bit hold_cfg_credits = 0;
  bit cfg_gaps = 0;
  int cfg_words_left = 0;
  logic [31:0] cfg_words [4];
  int cfg_word_index = 0;
  int cfg_word_count = 0;
  message_t cfg_incoming;
  int cfg_incoming_words = 0;
  int cfg_incoming_index = 0;
  longint cfg_last_vld = -10;
  longint cfg_first_word_cycle = 0;
  int cfg_messages_sent = 0;
  int cfg_messages_received = 0;

  // Configuration interface restarts with pl_cfg_rdy
  int cfg_ready_cycles = 0;
  int cfg_restarts = 0;
  int cfg_cut_sent = 0;
  int cfg_cut_received = 0;
  int cfg_pause_word = -1;
  int cfg_credit_wait = 0;
  int cfg_credit_budget = -1;

  // Queue a flit of four beats
  task automatic send_flit(input logic [2047:0] flit);
    for (int beat = 0; beat < 4; beat++) pending.push_back(flit[512*beat +: 512]);
  endtask

  // Queue random flits
  task automatic send_random(input int flits);
    for (int flit = 0; flit < flits; flit++) begin
      for (int beat = 0; beat < 4; beat++) pending.push_back(random_beat());
    end
  endtask

  // Drop the rest of a flit cut by a reset, so that flits stay whole
  task automatic drop_partial_flit();
    repeat ((4 - beat_in_flit) % 4) if (pending.size() > 0) void'(pending.pop_front());
    beat_in_flit = 0;
    discard_flit();
  endtask

  // Discard the beats of a flit that ended early
  function automatic void discard_flit();
    beats_discarded += flit_beats.size();
    flit_beats.delete();
    delivered_in_flit = 0;
  endfunction

  // Note a reset of clk_rx alone. In Active the DUT may deliver beats at the first four edges after it, while
  // the core side learns of the reset, and none after that while the state stays Active, so a flit can end short.
  function automatic bit receive_reset();
    if (in_reset || pl_state_sts != STATE_ACTIVE) return 0;
    rx_reset_quiet = 1;
    rx_reset_edges = 0;
    return delivered_in_flit != 0 || pl_valid;
  endfunction

  // Present one beat now, outside the flit rules
  task automatic present(input logic [511:0] data);
    lp_data = data;
    lp_valid = 1'b1;
    lp_irdy = 1'b1;
    presented = 1;
  endtask

  initial begin
    lp_irdy = 1'b0;
    lp_valid = 1'b0;
    lp_data = '0;
    lp_state_req = 4'h0;
    lp_linkerror = 1'b0;
    lp_stallack = 1'b0;
    lp_clk_ack = 1'b0;
    lp_wake_req = 1'b0;
    lp_cfg = '0;
    lp_cfg_vld = 1'b0;
    lp_cfg_crd = 1'b0;
  end

  // Queue a message for lp_cfg
  task automatic cfg_send(input message_t message);
    cfg_pending.push_back(message);
  endtask

  // Words of a message on the configuration interface
  function automatic int cfg_words_of(input logic [63:0] header);
    if (!header[SB_DATA_PRESENT]) return 2;
    return header[SB_DATA_LONG] ? 4 : 3;
  endfunction

  // Drop partial messages and every credit when pl_cfg_rdy falls
  function automatic void cfg_drop();
    if (cfg_words_left > 0) cfg_cut_sent++;
    if (cfg_incoming_index != 0) cfg_cut_received++;
    cfg_words_left = 0;
    cfg_incoming_index = 0;
    cfg_credits = 0;
    phy_credits = 0;
  endfunction

  // Sample at the edge, then drive
  always @(posedge clk) begin
    bit accept;
    cycle++;
    accept = lp_irdy && lp_valid && pl_trdy;

    // Check that pl_wake_ack follows lp_wake_req by one cycle
    if (in_reset) cycles_out_of_reset = 0;
    else cycles_out_of_reset++;
    if (cycles_out_of_reset > 5) begin
      if (pl_wake_ack !== wake_sampled) fail($sformatf("pl_wake_ack %b, lp_wake_req was %b", pl_wake_ack, wake_sampled));
      else wake_checks++;
    end
    wake_sampled = lp_wake_req;

    // Check the ready rules
    if (!in_reset) begin
      if (pl_trdy && pl_state_sts != STATE_ACTIVE) fail($sformatf("pl_trdy outside Active, state %h", pl_state_sts));
      if (pl_trdy && stallack_cycle >= 0 && cycle > stallack_cycle) begin
        fail($sformatf("pl_trdy 1 at the edge %0d cycles after the edge that sampled lp_stallack", cycle - stallack_cycle));
      end
      if (x16 && pl_trdy && last_accept == cycle - 1) fail("pl_trdy in x16 in the cycle after a beat");
      if (!x16 && !pl_trdy && pl_state_sts == STATE_ACTIVE && stallack_cycle < 0 && last_trdy) begin
        fail("pl_trdy fell in Active without a stall");
      end
    end
    last_trdy = pl_trdy && pl_state_sts == STATE_ACTIVE;

    // Record an accepted beat
    if (accept) begin
      beat_t record;
      record.data = lp_data;
      record.cycle = cycle;
      record.stamp = $realtime;
      accepted.push_back(record);
      beats_accepted++;
      last_accept = cycle;
      if (!presented) begin
        void'(pending.pop_front());
        beat_in_flit = (beat_in_flit + 1) % 4;
      end
      presented = 0;
    end

    // Record a delivered beat and check the flit spacing
    if (in_reset || pl_state_sts != STATE_ACTIVE) rx_reset_quiet = 0;
    if (rx_reset_quiet) rx_reset_edges++;
    if (in_reset) begin
      discard_flit();
    end else if (pl_valid) begin
      beat_t record;
      if (pl_state_sts != STATE_ACTIVE) fail($sformatf("pl_valid outside Active, state %h", pl_state_sts));
      if (rx_reset_quiet && rx_reset_edges > RX_RESET_CUT_EDGES) begin
        fail($sformatf("beat delivered in Active at the edge %0d after rst_rx_n fell", rx_reset_edges));
      end
      if (delivered_in_flit != 0 && cycle != last_delivery + (rx_x16 ? 2 : 1)) begin
        fail($sformatf("flit beat %0d came %0d cycles after the previous", delivered_in_flit, cycle - last_delivery));
      end
      record.data = pl_data;
      record.cycle = cycle;
      record.stamp = $realtime;
      flit_beats.push_back(record);
      beats_delivered++;
      last_delivery = cycle;
      delivered_in_flit = (delivered_in_flit + 1) % 4;

      // Pass the beats on once the flit is whole
      if (delivered_in_flit == 0) begin
        foreach (flit_beats[index]) delivered.push_back(flit_beats[index]);
        flit_beats.delete();
      end
    end else if (delivered_in_flit != 0 && cycle > last_delivery + (rx_x16 ? 2 : 1)) begin
      // Accept a short flit only where the state left Active or a receive reset ended it
      if (pl_state_sts != STATE_ACTIVE) flits_cut++;
      else if (rx_reset_quiet) begin
        flits_cut_by_rx_reset++;
        rx_reset_cut_edge = rx_reset_edges - int'(cycle - last_delivery);
      end
      else fail($sformatf("flit broken after beat %0d", delivered_in_flit));
      discard_flit();
    end

    // Follow pl_cfg_rdy, whose value is undefined before the third edge at power-up
    if (cycle > 3 && !pl_cfg_rdy) begin
      if (pl_cfg_vld || pl_cfg_crd) fail($sformatf("pl_cfg_vld %b and pl_cfg_crd %b while pl_cfg_rdy is 0", pl_cfg_vld, pl_cfg_crd));
      if (cfg_ready_cycles > 0) cfg_drop();
      cfg_ready_cycles = 0;
    end else if (cycle > 3) begin
      if (cfg_ready_cycles == 0) cfg_restarts++;
      cfg_ready_cycles++;
      if (cfg_ready_cycles <= 4 && !pl_cfg_crd) fail($sformatf("pl_cfg_crd 0 in cycle %0d with pl_cfg_rdy at 1", cfg_ready_cycles));
    end

    // Count credits for lp_cfg and words taken
    if (pl_cfg_crd && cfg_ready_cycles > 0) begin
      cfg_credits++;
      cfg_credits_seen++;
      if (cfg_credits > 4) fail($sformatf("adapter holds %0d lp_cfg credits, more than the four slots", cfg_credits));
    end
    if (lp_cfg_vld) cfg_last_word_cycle = cycle;

    // Assemble messages from pl_cfg
    if (pl_cfg_vld && cfg_ready_cycles > 0) begin
      if (cfg_incoming_index == 0) begin
        if (cfg_last_vld == cycle - 1) fail("pl_cfg message without a cycle after the previous one");
        if (phy_credits == 0) fail("pl_cfg message started without a credit");
        else phy_credits--;
        cfg_incoming.header[31:0] = pl_cfg;
        cfg_incoming.data = '0;
        cfg_first_word_cycle = cycle;
        cfg_incoming_words = 2;
      end else if (cfg_incoming_index == 1) begin
        cfg_incoming.header[63:32] = pl_cfg;
        cfg_incoming_words = cfg_words_of(cfg_incoming.header);
      end else if (cfg_incoming_index == 2) begin
        cfg_incoming.data[31:0] = pl_cfg;
      end else begin
        cfg_incoming.data[63:32] = pl_cfg;
      end
      cfg_incoming_index++;
      if (cfg_incoming_index == cfg_incoming_words) begin
        if (cfg_incoming.header[SB_CREDIT_MSB:SB_CREDIT_LSB] != 0 || cfg_incoming.header[SB_TRAIN_CREDIT_LSB +: 8] != 0 ||
            cfg_incoming.header[63:57] != 0) begin
          fail($sformatf("pl_cfg message with credit fields or reserved bits set, header %h", cfg_incoming.header));
        end
        cfg_received.push_back(cfg_incoming);
        cfg_received_cycle.push_back(cfg_first_word_cycle);
        cfg_messages_received++;
        cfg_incoming_index = 0;
        cfg_last_vld = cycle;
      end
    end else if (cfg_incoming_index != 0 && cfg_ready_cycles > 0) begin
      fail($sformatf("pl_cfg message broken after word %0d", cfg_incoming_index));
      cfg_incoming_index = 0;
    end

    // Answer a stall request at a flit boundary
    if (pl_stallreq && !lp_stallack && beat_in_flit == 0) stall_seen = 1;
    if (!pl_stallreq) stall_seen = 0;

    #(DRIVE_DELAY);

    if (stall_seen && !lp_stallack && !hold_stallack) begin
      lp_stallack = 1'b1;
      stallack_cycle = cycle + 1;
    end else if (!pl_stallreq && lp_stallack) begin
      lp_stallack = 1'b0;
      stallack_cycle = -1;
    end
    if (pl_clk_req) clk_req_cycles++;
    else clk_req_cycles = 0;
    if (pl_clk_req && (pl_state_sts == 4'h4 || pl_state_sts == 4'h8)) clk_req_in_low_power++;
    lp_clk_ack = pl_clk_req && clk_req_cycles > clk_ack_delay;
    lp_wake_req = (cycle % 13) < 4;

    // Give the PHY a credit for each free slot of the receive buffer, pausing for a bounded time at most
    lp_cfg_crd = 1'b0;
    if (cfg_ready_cycles > 0 && phy_credits < 15) begin
      if (!hold_cfg_credits && phy_credits < cfg_credit_limit && cfg_credit_budget != 0) begin
        lp_cfg_crd = 1'b1;
        phy_credits++;
        cfg_credit_wait = 0;
        if (cfg_credit_budget > 0) cfg_credit_budget--;
      end else if (++cfg_credit_wait == CFG_CREDIT_BOUND) begin
        fail($sformatf("the adapter withheld lp_cfg_crd for %0d cycles", CFG_CREDIT_BOUND));
      end
    end

    // Send the words of the next message on lp_cfg, holding a message at word cfg_pause_word while a reset cut is staged
    lp_cfg_vld = 1'b0;
    if (cfg_ready_cycles > 0) begin
      if (cfg_words_left == 0 && cfg_pending.size() > 0 && cfg_credits > 0) begin
        message_t message;
        message = cfg_pending.pop_front();
        cfg_credits--;
        cfg_words[0] = message.header[31:0];
        cfg_words[1] = message.header[63:32];
        cfg_words[2] = message.data[31:0];
        cfg_words[3] = message.data[63:32];
        cfg_words_left = cfg_words_of(message.header);
        cfg_word_count = cfg_words_left;
        cfg_word_index = 0;
        cfg_messages_sent++;
      end
      if (cfg_words_left > 0 && cfg_word_index != cfg_pause_word && !(cfg_gaps && cfg_word_index > 0 && $urandom_range(2) == 0)) begin
        lp_cfg = cfg_words[cfg_word_index];
        lp_cfg_vld = 1'b1;
        cfg_word_index++;
        cfg_words_left--;
      end
    end

    // Present the next beat, finishing a started flit first
    if (!presented) begin
      if (pending.size() > 0 && (beat_in_flit != 0 || !lp_stallack && !stall_seen)) begin
        lp_data = pending[0];
        lp_valid = 1'b1;
        lp_irdy = 1'b1;
      end else begin
        lp_valid = 1'b0;
        lp_irdy = 1'b0;
      end
    end
  end

endmodule
