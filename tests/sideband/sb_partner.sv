// Sideband link partner model

`timescale 1ps / 1ps

module sb_partner
  import lphy_pkg::*;
(
  input  logic clk_sb,
  input  logic reset,
  output logic sb_out_data,
  output logic sb_out_valid,
  input  logic sb_in_data,
  input  logic sb_in_valid
);

  typedef struct {
    logic [63:0] header;
    logic [63:0] data;
  } message_t;

  typedef enum int {
    FLUSH,
    QUIET,
    WAIT,
    LOADED,
    DONE
  } state_t;

  // Rings and their credit fields
  function automatic int ring_of(input logic [7:0] code);
    case (code)
      SB_TRAIN_REQ, SB_TRAIN_RSP: return SB_RING_TRAIN;
      SB_CFG_CPL: return SB_RING_COMPLETION;
      default: return SB_RING_REQUEST;
    endcase
  endfunction

  function automatic int ring_size(input int ring);
    case (ring)
      SB_RING_TRAIN: return SB_TRAIN_CREDITS;
      SB_RING_COMPLETION: return SB_COMPLETION_CREDITS;
      default: return SB_REQUEST_CREDITS;
    endcase
  endfunction

  function automatic int credit_field(input logic [63:0] header, input int ring);
    case (ring)
      SB_RING_TRAIN: return int'(header[SB_TRAIN_CREDIT_LSB+:4]);
      SB_RING_COMPLETION: return int'(header[SB_COMPLETION_CREDIT_LSB+:4]);
      default: return int'(header[SB_CREDIT_LSB+:6]);
    endcase
  endfunction

  function automatic logic [63:0] with_credits(input logic [63:0] header, input int credits [3]);
    logic [63:0] h;
    h = header;
    h[SB_CREDIT_LSB+:6] = 6'(credits[SB_RING_REQUEST]);
    h[SB_TRAIN_CREDIT_LSB+:4] = 4'(credits[SB_RING_TRAIN]);
    h[SB_COMPLETION_CREDIT_LSB+:4] = 4'(credits[SB_RING_COMPLETION]);
    return h;
  endfunction

  // State seen by the testbench
  state_t state = FLUSH;
  int send_credits [3] = '{0, 0, 0};
  int owed [3] = '{0, 0, 0};
  message_t transmit [3][32];
  message_t receive [3][32];
  int transmit_count [3] = '{0, 0, 0};
  int receive_count [3] = '{0, 0, 0};
  int errors = 0;

  // Partner core: training, adapter and register stand-ins
  message_t train_pending [$];
  message_t adapter_pending [$];
  message_t train_seen [$];
  message_t adapter_seen [$];
  int reads_to_send = 0;
  int reads_sent = 0;
  logic [7:0] read_tag = 8'd0;
  bit remote_busy = 1'b0;
  message_t remote_completion;

  function automatic void fail(input string text);
    errors++;
    $display("FAIL at %0t ns: partner %s", $time / 1000, text);
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] address);
    return 32'hB000_0000 | {16'd0, address};
  endfunction

  // Keep each ring in an array, because Verilator loses pushes to an array of
  // queues written in a function
  function automatic bit room(input int ring);
    return transmit_count[ring] < ring_size(ring);
  endfunction

  function automatic void transmit_push(input int ring, input message_t m);
    transmit[ring][transmit_count[ring]] = m;
    transmit_count[ring]++;
  endfunction

  function automatic message_t transmit_pop(input int ring);
    message_t m;
    m = transmit[ring][0];
    for (int i = 0; i < 31; i++) begin
      transmit[ring][i] = transmit[ring][i + 1];
    end
    transmit_count[ring]--;
    return m;
  endfunction

  function automatic void receive_pop(input int ring);
    for (int i = 0; i < 31; i++) begin
      receive[ring][i] = receive[ring][i + 1];
    end
    receive_count[ring]--;
    owed[ring]++;
  endfunction

  function automatic message_t read_request(input logic [7:0] tag);
    message_t m;
    m.header = '0;
    m.header[SB_CODE_LSB+:8] = SB_CFG_RD;
    m.header[SB_INFO_LSB+:16] = 16'h0000;
    m.header[SB_TAG_LSB+:8] = tag;
    m.header[SB_REMOTE_BIT] = 1'b1;
    m.data = '0;
    return m;
  endfunction

  // Serve the heads of the receive rings
  // A ring head waits only for its own destination.
  function automatic void serve_receive();
    for (int ring = 0; ring < 3; ring++) begin
      message_t m;
      logic [7:0] code;
      if (receive_count[ring] == 0) begin
        continue;
      end
      m = receive[ring][0];
      code = m.header[SB_CODE_LSB+:8];
      if (code == SB_CFG_RD || code == SB_CFG_WR) begin
        if (remote_busy) begin
          continue;
        end
        remote_busy = 1'b1;
        remote_completion.header = '0;
        remote_completion.header[SB_CODE_LSB+:8] = SB_CFG_CPL;
        remote_completion.header[SB_SUB_LSB+:8] = m.header[SB_SUB_LSB+:8];
        remote_completion.header[SB_TAG_LSB+:8] = m.header[SB_TAG_LSB+:8];
        remote_completion.header[SB_REMOTE_BIT] = m.header[SB_REMOTE_BIT];
        remote_completion.header[SB_DP_BIT] = code == SB_CFG_RD;
        remote_completion.data = {32'd0, register_value(m.header[SB_INFO_LSB+:16])};
      end else if (code == SB_TRAIN_REQ || code == SB_TRAIN_RSP) begin
        train_seen.push_back(m);
      end else begin
        adapter_seen.push_back(m);
      end
      receive_pop(ring);
    end
  endfunction

  // Fill the transmit rings, one message per cycle
  // The partner's adapter keeps its transmit queue full of reads, and a
  // completion takes only space that nothing else wants.
  function automatic void fill_transmit();
    int train_ring;
    int completion_ring;
    int request_ring;
    train_ring = ring_of(SB_TRAIN_REQ);
    completion_ring = ring_of(SB_CFG_CPL);
    request_ring = ring_of(SB_CFG_RD);
    if (train_pending.size() > 0 && room(train_ring)) begin
      transmit_push(train_ring, train_pending.pop_front());
    end else if (adapter_pending.size() > 0 && room(request_ring)) begin
      transmit_push(request_ring, adapter_pending.pop_front());
    end else if (reads_sent < reads_to_send && room(request_ring)) begin
      transmit_push(request_ring, read_request(read_tag));
      read_tag++;
      reads_sent++;
    end else if (remote_busy && room(completion_ring)) begin
      transmit_push(completion_ring, remote_completion);
      remote_busy = 1'b0;
    end
  endfunction

  // Bit stream of the serializer
  bit out_bits [$];
  bit out_valid [$];
  bit request_pending = 1'b0;
  bit response_pending = 1'b0;
  int quiet_count = 0;
  int retry_count = 0;

  function automatic void push_packet(input logic [63:0] packet);
    for (int i = 0; i < 64; i++) begin
      out_bits.push_back(packet[i]);
      out_valid.push_back(1'b1);
    end
    for (int i = 0; i < 32; i++) begin
      out_bits.push_back(1'b0);
      out_valid.push_back(1'b0);
    end
  endfunction

  function automatic void push_message(input message_t m);
    push_packet(m.header);
    if (m.header[SB_DP_BIT]) begin
      push_packet(m.header[SB_DL_BIT] ? m.data : {32'd0, m.data[31:0]});
    end
  endfunction

  function automatic logic [63:0] sbinit_header(input logic [7:0] code);
    logic [63:0] h;
    h = '0;
    h[SB_CODE_LSB+:8] = code;
    h[SB_INFO_LSB] = (state == QUIET) || (state == WAIT) || (state == LOADED);
    h[SB_INFO_LSB+1] = (state == LOADED) || (state == DONE);
    return h;
  endfunction

  // Pick the next message: SBINIT, ring heads by priority, credit return
  function automatic void start_message();
    message_t m;
    int none [3];
    none = '{0, 0, 0};
    m.data = '0;
    if (request_pending) begin
      m.header = sbinit_header(SB_SBINIT_REQ);
      request_pending = 1'b0;
      push_message(m);
      return;
    end
    if (response_pending) begin
      m.header = sbinit_header(SB_SBINIT_RSP);
      response_pending = 1'b0;
      push_message(m);
      return;
    end
    if (state != DONE) begin
      return;
    end
    for (int ring = 0; ring < 3; ring++) begin
      if (transmit_count[ring] > 0 && send_credits[ring] > 0) begin
        m = transmit_pop(ring);
        m.header = with_credits(m.header, owed);
        owed = none;
        send_credits[ring]--;
        push_message(m);
        return;
      end
    end
    if (owed[0] + owed[1] + owed[2] > 0) begin
      m.header = with_credits({56'd0, SB_CREDIT}, owed);
      owed = none;
      push_message(m);
    end
  endfunction

  // Act on a received message
  function automatic void take_message(input message_t m);
    logic [7:0] code;
    int ring;
    code = m.header[SB_CODE_LSB+:8];
    if (code == SB_SBINIT_REQ || code == SB_SBINIT_RSP) begin
      if (state == WAIT || state == LOADED) begin
        if (code == SB_SBINIT_REQ) begin
          response_pending = 1'b1;
        end
        if (state == WAIT && m.header[SB_INFO_LSB]) begin
          for (int r = 0; r < 3; r++) begin
            send_credits[r] = ring_size(r);
          end
          state = LOADED;
          request_pending = 1'b1;
        end
        if (state == LOADED && m.header[SB_INFO_LSB+1]) begin
          state = DONE;
        end
      end else if (state == DONE && code == SB_SBINIT_REQ) begin
        if (m.header[SB_INFO_LSB+1]) begin
          response_pending = 1'b1;
        end else begin
          fail("saw a restart");
        end
      end
      return;
    end
    if (state != DONE) begin
      return;
    end
    for (int r = 0; r < 3; r++) begin
      send_credits[r] += credit_field(m.header, r);
      if (send_credits[r] > ring_size(r)) begin
        fail($sformatf("holds %0d credits of ring %0d", send_credits[r], r));
      end
    end
    if (code == SB_CREDIT) begin
      return;
    end
    ring = ring_of(code);
    if (receive_count[ring] >= ring_size(ring)) begin
      fail($sformatf("message %h arrived at full ring %0d", m.header, ring));
      return;
    end
    m.header = with_credits(m.header, '{0, 0, 0});
    receive[ring][receive_count[ring]] = m;
    receive_count[ring]++;
  endfunction

  // Run the handshake, the core side and the serializer
  // Outputs change on the falling edge, away from the die's sampling edge.
  always @(negedge clk_sb) begin
    if (reset) begin
      state = FLUSH;
      out_bits.delete();
      out_valid.delete();
      sb_out_data = 1'b0;
      sb_out_valid = 1'b0;
      for (int r = 0; r < 3; r++) begin
        transmit_count[r] = 0;
        receive_count[r] = 0;
        send_credits[r] = 0;
        owed[r] = 0;
      end
    end else begin
      if (state == FLUSH) begin
        state = QUIET;
        request_pending = 1'b1;
        quiet_count = 0;
        retry_count = 0;
      end
      if (state == QUIET) begin
        quiet_count++;
        if (quiet_count == 1024) begin
          state = WAIT;
        end
      end
      if (state == QUIET || state == WAIT || state == LOADED) begin
        retry_count++;
        if (retry_count == 1024) begin
          retry_count = 0;
          request_pending = 1'b1;
        end
      end

      serve_receive();
      fill_transmit();

      if (out_bits.size() == 0) begin
        start_message();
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

  // Frame received packets
  logic [63:0] packet;
  logic [63:0] header;
  int count = 0;
  bit expect_data = 1'b0;
  bit listening = 1'b0;

  always @(negedge clk_sb) begin
    if (reset) begin
      count = 0;
      expect_data = 1'b0;
      listening = 1'b0;
    end else if (!listening) begin
      listening = !sb_in_valid;
    end else if (sb_in_valid) begin
      if (count < 64) begin
        packet[count] = sb_in_data;
      end
      count++;
    end else if (count != 0) begin
      if (count != 64) begin
        fail($sformatf("packet of %0d cycles", count));
        expect_data = 1'b0;
      end else if (expect_data) begin
        expect_data = 1'b0;
        take_message('{header, packet});
      end else if (packet[SB_DP_BIT]) begin
        header = packet;
        expect_data = 1'b1;
      end else begin
        take_message('{packet, 64'd0});
      end
      count = 0;
    end
  end

  function automatic bit up();
    return state == DONE;
  endfunction

  // Queue messages from the partner's own sources
  task automatic send_train(input logic [63:0] h, input logic [63:0] d);
    train_pending.push_back('{h, d});
  endtask

  task automatic send_adapter(input logic [63:0] h, input logic [63:0] d);
    adapter_pending.push_back('{h, d});
  endtask

endmodule
