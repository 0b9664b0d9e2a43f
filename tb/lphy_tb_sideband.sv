// Behavioural sideband unit of the link partner

module lphy_tb_sideband
  import lphy_tb_pkg::*;
(
  input  logic clk_sb,
  input  logic reset,
  input  logic sbinit_start,
  output logic sbinit_done,
  output logic sb_out_data,
  output logic sb_out_valid,
  input  logic sb_in_data,
  input  logic sb_in_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 1.0;
  localparam int QUIET_CYCLES = 1024;
  localparam int RETRY_CYCLES = 1024;

  typedef enum int {
    SB_FLUSH,
    SB_QUIET,
    SB_WAIT,
    SB_LOADED,
    SB_DONE
  } sb_state_t;

  // Both queues on the core side, each message filed with its ring
  typedef struct {
    int ring;
    message_t message;
  } filed_t;
  filed_t transmit_queue[$];
  filed_t receive_queue[$];

  // Handshake and credits of each ring
  sb_state_t state = SB_FLUSH;
  int send_credits [3] = '{0, 0, 0};
  int credits_to_return [3] = '{0, 0, 0};
  bit request_pending = 0;
  bit response_pending = 0;
  int quiet_count = 0;
  int retry_count = 0;
  longint sbinit_received = 0;
  bit start_seen = 0;
  int startup_count = 0;

  // Statistics and checks
  int messages_sent = 0;
  int messages_received = 0;
  int restarts_seen = 0;
  int peak_receive [3] = '{0, 0, 0};
  int full_ring_messages = 0;
  bit hold_transmit = 0;
  bit check_framing = 1;
  bit verbose = 0;

  // Fault injection and observation
  bit short_packet_once = 0;
  bit long_packet_once = 0;
  bit data_missing_once = 0;
  logic [63:0] inject_header[$];
  bit allow_cut = 0;
  int cuts_seen = 0;
  int credit_messages = 0;
  int error_messages = 0;
  int sbinit_responses = 0;
  realtime last_start = 0.0;
  logic [63:0] last_header = '0;
  int queued_received = 0;
  int dropped = 0;
  int taken = 0;
  int credits_returned = 0;
  bit hold_start = 0;
  logic [63:0] sbinit_log[$];
  logic [63:0] last_received = '0;

  // Serializer bit stream, data and valid per cycle
  bit out_bits[$];
  bit out_valid[$];

  // Deserializer framing
  logic [63:0] in_packet;
  int in_count = 0;
  int gap_count = 32;
  bit expect_data = 0;
  bit synchronized = 0;
  int framing_errors = 0;
  int packets_received = 0;
  logic [63:0] in_header;

  assign sbinit_done = (state == SB_DONE);

  // Queue a message in the transmit ring of its code
  task automatic send(input message_t message);
    filed_t entry;
    entry.ring = ring_of(message.header[7:0]);
    entry.message = message;
    transmit_queue.push_back(entry);
  endtask

  // Drop every message waiting to be sent
  function automatic void clear_transmit();
    transmit_queue.delete();
  endfunction

  // Messages in one ring of a queue, and the place of the ring's head
  function automatic int ring_size(const ref filed_t queue[$], input int ring);
    int count;
    count = 0;
    foreach (queue[index]) if (queue[index].ring == ring) count++;
    return count;
  endfunction

  function automatic int ring_head(const ref filed_t queue[$], input int ring);
    foreach (queue[index]) if (queue[index].ring == ring) return index;
    return -1;
  endfunction

  function automatic int waiting_in(input int ring);
    return ring_size(transmit_queue, ring);
  endfunction

  function automatic int received_in(input int ring);
    return ring_size(receive_queue, ring);
  endfunction

  // Take the head of a receive ring, returning its credit
  function automatic bit take(input int ring, output message_t message);
    int head;
    head = ring_head(receive_queue, ring);
    if (head < 0) return 0;
    message = receive_queue[head].message;
    receive_queue.delete(head);
    credits_to_return[ring]++;
    taken++;
    return 1;
  endfunction

  function automatic bit credits_owed();
    return credits_to_return[RING_TRAIN] + credits_to_return[RING_COMPLETION] + credits_to_return[RING_REQUEST] > 0;
  endfunction

  // Put every owed credit into a header
  function automatic logic [63:0] return_credits(input logic [63:0] header);
    logic [63:0] result;
    result = with_credits(header, credits_to_return);
    for (int ring = 0; ring < 3; ring++) begin
      credits_returned += credits_to_return[ring];
      credits_to_return[ring] = 0;
    end
    return result;
  endfunction

  // Append one packet and its gap to the bit stream
  function automatic void push_packet(input logic [63:0] packet);
    for (int index = 0; index < 64; index++) begin
      out_bits.push_back(packet[index]);
      out_valid.push_back(1'b1);
    end
    for (int index = 0; index < 32; index++) begin
      out_bits.push_back(1'b0);
      out_valid.push_back(1'b0);
    end
  endfunction

  function automatic void push_message(input message_t message);
    if (verbose) $display("%m: send %h at %0.1f ns", message.header, $realtime);
    last_start = $realtime;
    last_header = message.header;
    push_packet(message.header);

    // Cut the header to 63 cycles, stretch it to 70 or leave out its data packet, and keep the credits that it carried
    if (short_packet_once || long_packet_once || data_missing_once) begin
      for (int ring = 0; ring < 3; ring++) begin
        credits_to_return[ring] += header_credits(message.header, ring);
        credits_returned -= header_credits(message.header, ring);
      end
      repeat (short_packet_once ? 33 : 32) begin
        void'(out_bits.pop_back());
        void'(out_valid.pop_back());
      end
      repeat (long_packet_once ? 6 : 0) begin
        out_bits.push_back(1'b0);
        out_valid.push_back(1'b1);
      end
      repeat (data_missing_once ? 100 : 32) begin
        out_bits.push_back(1'b0);
        out_valid.push_back(1'b0);
      end
      short_packet_once = 0;
      long_packet_once = 0;
      data_missing_once = 0;
      return;
    end
    if (!message.header[SB_DATA_LONG]) message.data[63:32] = '0;
    if (message.header[SB_DATA_PRESENT]) push_packet(message.data);
    messages_sent++;
  endfunction

  // Build an SBINIT message from the present state
  function automatic message_t sbinit_message(input logic [7:0] code);
    message_t message;
    message.header = '0;
    message.data = '0;
    message.header[7:0] = code;
    message.header[16] = (state == SB_WAIT || state == SB_LOADED);
    message.header[17] = (state == SB_LOADED || state == SB_DONE);
    return message;
  endfunction

  // Empty both queues and forget credits
  function automatic void flush();
    transmit_queue.delete();
    receive_queue.delete();
    for (int ring = 0; ring < 3; ring++) begin
      send_credits[ring] = 0;
      credits_to_return[ring] = 0;
    end
    request_pending = 0;
    response_pending = 0;
  endfunction

  // Act on a received SBINIT message
  function automatic void sbinit_received_message(input logic [63:0] header);
    bit is_request;
    bit empty;
    bit loaded;
    is_request = (header[7:0] == SB_SBINIT_REQ);
    empty = header[16];
    loaded = header[17];
    sbinit_received++;
    sbinit_log.push_back(header);
    if (!is_request) sbinit_responses++;
    if (verbose) $display("%m: %s empty %0d loaded %0d in %s at %0.1f ns", is_request ? "SBINIT_REQ" : "SBINIT_RSP",
                          empty, loaded, state.name(), $realtime);
    case (state)
      SB_WAIT, SB_LOADED: begin
        if (is_request) response_pending = 1;
        if (state == SB_WAIT && empty) begin
          send_credits = RING_ENTRIES;
          state = SB_LOADED;
          request_pending = 1;
        end
        if (state == SB_LOADED && loaded) state = SB_DONE;
      end
      SB_DONE: begin
        if (is_request && !loaded) begin
          restarts_seen++;
          state = SB_FLUSH;
          flush();
          queued_received = 0;
          taken = 0;
          credits_returned = 0;
        end else if (is_request) begin
          response_pending = 1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Act on a received queued message
  function automatic void message_received(input message_t message);
    int target;
    filed_t entry;
    messages_received++;
    last_received = message.header;
    if (message.header[7:0] == SB_CREDIT) credit_messages++;
    if (message.header[7:0] == SB_TRAIN_REQ && message.header[15:8] == TR_ERROR) error_messages++;
    if (state != SB_DONE) begin
      if (message.header[7:0] != SB_CREDIT) dropped++;
      return;
    end
    for (int ring = 0; ring < 3; ring++) begin
      send_credits[ring] += header_credits(message.header, ring);
      if (send_credits[ring] > RING_ENTRIES[ring]) fail($sformatf("partner holds %0d send credits of ring %0d", send_credits[ring], ring));
    end
    if (message.header[63:57] != 0) fail($sformatf("reserved header bits set in %h", message.header));
    if (message.header[7:0] == SB_CREDIT) return;
    target = ring_of(message.header[7:0]);
    message.header = with_credits(message.header, '{0, 0, 0});
    if (received_in(target) >= RING_ENTRIES[target]) begin
      full_ring_messages++;
      fail($sformatf("message %h reached the full ring %0d of the partner", message.header, target));
      return;
    end
    entry.ring = target;
    entry.message = message;
    receive_queue.push_back(entry);
    queued_received++;
    if (received_in(target) > peak_receive[target]) peak_receive[target] = received_in(target);
  endfunction

  // First ring with a message and a send credit, training first
  function automatic int sendable_ring();
    for (int ring = 0; ring < 3; ring++) begin
      if (send_credits[ring] > 0 && ring_head(transmit_queue, ring) >= 0) return ring;
    end
    return -1;
  endfunction

  // Run the handshake and serializer each cycle
  always @(posedge clk_sb) begin
    #(DRIVE_DELAY);
    if (reset) begin
      state = SB_FLUSH;
      flush();
      queued_received = 0;
      taken = 0;
      credits_returned = 0;
      out_bits.delete();
      out_valid.delete();
      sb_out_data = 1'b0;
      sb_out_valid = 1'b0;
      startup_count = 0;
    end else begin
      if (startup_count < 32) startup_count++;
      if (state == SB_DONE && sbinit_start && !start_seen) begin
        state = SB_FLUSH;
        flush();
      end
      start_seen = sbinit_start;
      if (state == SB_FLUSH && sbinit_start && !hold_start) begin
        flush();
        request_pending = 1;
        quiet_count = 0;
        retry_count = 0;
        state = SB_QUIET;
      end
      if (state == SB_QUIET) begin
        quiet_count++;
        if (quiet_count >= QUIET_CYCLES) state = SB_WAIT;
      end
      if (state == SB_QUIET || state == SB_WAIT || state == SB_LOADED) begin
        retry_count++;
        if (retry_count >= RETRY_CYCLES) begin
          retry_count = 0;
          request_pending = 1;
        end
      end

      // Start the next message when the line is free
      if (out_bits.size() == 0 && startup_count >= 32) begin
        if (inject_header.size() > 0) begin
          message_t message;
          message.header = inject_header.pop_front();
          message.data = '0;
          push_message(message);
        end else if (request_pending) begin
          push_message(sbinit_message(SB_SBINIT_REQ));
          request_pending = 0;
        end else if (response_pending) begin
          push_message(sbinit_message(SB_SBINIT_RSP));
          response_pending = 0;
        end else if (state == SB_DONE && !hold_transmit && sendable_ring() >= 0) begin
          message_t message;
          int ring;
          int head;
          ring = sendable_ring();
          head = ring_head(transmit_queue, ring);
          message = transmit_queue[head].message;
          transmit_queue.delete(head);
          message.header = return_credits(message.header);
          send_credits[ring]--;
          push_message(message);
        end else if (state == SB_DONE && credits_owed()) begin
          message_t message;
          message.header = '0;
          message.data = '0;
          message.header[7:0] = SB_CREDIT;
          message.header = return_credits(message.header);
          push_message(message);
        end
      end

      if (out_bits.size() > 0) begin
        sb_out_data = out_bits.pop_front();
        sb_out_valid = out_valid.pop_front();
      end else begin
        sb_out_data = 1'b0;
        sb_out_valid = 1'b0;
      end
    end
  end

  // Frame received packets bit by bit and check the gap after each
  always @(posedge clk_sb) begin
    if (reset) begin
      in_count = 0;
      gap_count = 32;
      expect_data = 0;
      synchronized = 0;
    end else if (!synchronized) begin
      if (!sb_in_valid) synchronized = 1;
    end else if (sb_in_valid) begin
      if (in_count == 0 && gap_count < 32) framing_error($sformatf("packet after a gap of %0d cycles", gap_count));
      if (in_count == 0 && expect_data && gap_count != 32) framing_error("data packet not right after the header gap");
      if (in_count < 64) in_packet[in_count] = sb_in_data;
      in_count++;
      gap_count = 0;
    end else begin
      if (in_count != 0) begin
        if (in_count != 64 && allow_cut) begin
          cuts_seen++;
          allow_cut = 0;
          expect_data = 0;
        end else if (in_count != 64) begin
          framing_error($sformatf("packet of %0d cycles", in_count));
        end else begin
          packet_received(in_packet);
        end
        in_count = 0;
      end
      if (gap_count < 32 && sb_in_data !== 1'b0) framing_error($sformatf("gap cycle %0d carries data %b", gap_count, sb_in_data));
      if (gap_count < 1000) gap_count++;
      if (expect_data && gap_count > 32) begin
        framing_error("data packet missing after the header");
        expect_data = 0;
      end
    end
  end

  // Report a framing fault of the DUT
  function automatic void framing_error(input string message);
    framing_errors++;
    if (check_framing) fail({"sideband framing: ", message});
  endfunction

  // Assemble messages from packets
  function automatic void packet_received(input logic [63:0] packet);
    message_t message;
    packets_received++;
    if (expect_data) begin
      message.header = in_header;
      message.data = packet;
      expect_data = 0;
      if (!in_header[SB_DATA_LONG] && packet[63:32] != 0) framing_error("32-bit data with upper bits set");
      message_received(message);
    end else if (packet[SB_DATA_PRESENT]) begin
      in_header = packet;
      expect_data = 1;
    end else if (packet[7:0] == SB_SBINIT_REQ || packet[7:0] == SB_SBINIT_RSP) begin
      sbinit_received_message(packet);
    end else begin
      message.header = packet;
      message.data = '0;
      message_received(message);
    end
  endfunction

endmodule
