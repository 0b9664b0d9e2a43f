// Sideband serializer

module lphy_sb_serializer
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Transmit ring heads
  input  logic [2:0] queue_valid,
  input  logic [2:0][SB_ENTRY_BITS-1:0] queue_entry,
  output logic [2:0] queue_pop,

  // Initialization
  input  logic request_pending,
  output logic request_sent,
  input  logic response_pending,
  output logic response_sent,
  input  logic empty,
  input  logic loaded,

  // Credits
  input  logic [2:0] credit_available,
  output logic [2:0] credit_consume,
  input  logic [2:0][4:0] credit_owed,
  output logic credit_take,

  // Sideband pins
  output logic sb_tx_data,
  output logic sb_tx_valid
);

  logic busy_q;
  logic [6:0] count_q;
  logic data_next_q;
  logic [127:0] shift_q;
  logic slot_free;
  logic send_data;
  logic send_queued;
  logic send_credit;
  logic start;
  logic [2:0] ready;
  logic [2:0] pick;
  logic [SB_ENTRY_BITS-1:0] entry;
  logic [63:0] header;
  logic [63:0] data;
  logic [63:0] queued_header;
  logic [63:0] control_header;

  // Pick a ring that holds a credit: training, completion, request
  assign ready = queue_valid & credit_available;
  assign pick[0] = ready[0];
  assign pick[1] = ready[1] & ~ready[0];
  assign pick[2] = ready[2] & ~ready[1] & ~ready[0];
  assign entry = pick[0] ? queue_entry[0] : (pick[1] ? queue_entry[1] : queue_entry[2]);

  // Pick the next packet: SBINIT, queued, credit return
  assign slot_free = ~busy_q | (count_q == 7'd95);
  assign send_data = busy_q & data_next_q;
  assign send_queued = (|ready) & ~request_pending & ~response_pending;
  assign send_credit = (|credit_owed) & ~send_queued & ~request_pending & ~response_pending;
  assign start = slot_free & ~send_data & (request_pending | response_pending | send_queued | send_credit);

  assign request_sent = start & request_pending;
  assign response_sent = start & ~request_pending & response_pending;
  assign queue_pop = {3{start & send_queued}} & pick;
  assign credit_consume = queue_pop;
  assign credit_take = start & (send_queued | send_credit);

  // Return the credits of all three rings in every queued or CREDIT message
  function automatic logic [63:0] with_credits(input logic [63:0] h);
    logic [63:0] result;
    result = h;
    result[SB_CREDIT_LSB+:6] = {1'b0, credit_owed[SB_RING_REQUEST]};
    result[SB_TRAIN_CREDIT_LSB+:4] = credit_owed[SB_RING_TRAIN][3:0];
    result[SB_COMPLETION_CREDIT_LSB+:4] = credit_owed[SB_RING_COMPLETION][3:0];
    with_credits = result;
  endfunction

  // Build the header
  always_comb begin
    control_header = '0;
    if (request_pending) begin
      control_header[SB_CODE_LSB+:8] = SB_SBINIT_REQ;
      control_header[SB_INFO_LSB+:2] = {loaded, empty};
    end else if (response_pending) begin
      control_header[SB_CODE_LSB+:8] = SB_SBINIT_RSP;
      control_header[SB_INFO_LSB+:2] = {loaded, empty};
    end else begin
      control_header[SB_CODE_LSB+:8] = SB_CREDIT;
      control_header = with_credits(control_header);
    end
  end

  assign queued_header = with_credits(entry[63:0]);
  assign header = send_queued ? queued_header : control_header;

  // Pad 32-bit data with zeros
  assign data = {entry[127:96] & {32{entry[SB_DL_BIT]}}, entry[95:64]};

  // Shift out bit 0 first
  // Reset enters a gap so that a packet cut by the reset is followed by at
  // least 32 idle cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
      count_q <= 7'd64;
      data_next_q <= 1'b0;
      shift_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      count_q <= '0;
      data_next_q <= send_queued & entry[SB_DP_BIT];
      shift_q <= {data, header};
    end else if (slot_free) begin
      busy_q <= send_data;
      count_q <= '0;
      data_next_q <= 1'b0;
    end else begin
      count_q <= count_q + 7'd1;
      if (count_q < 7'd64) begin
        shift_q <= {1'b0, shift_q[127:1]};
      end
    end
  end

  // Drive the pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_tx_data <= 1'b0;
      sb_tx_valid <= 1'b0;
    end else begin
      sb_tx_valid <= busy_q & (count_q < 7'd64);
      sb_tx_data <= busy_q & (count_q < 7'd64) & shift_q[0];
    end
  end

endmodule
