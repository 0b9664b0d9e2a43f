// Sideband deserializer

module lphy_sb_deserializer
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Sideband pins
  input  logic sb_rx_data,
  input  logic sb_rx_valid,

  // Initialization
  input  logic done,
  output logic request_seen,
  output logic response_seen,
  output logic seen_empty,
  output logic seen_loaded,

  // Credits returned by the partner, by ring
  output logic returned_valid,
  output logic [2:0][4:0] returned,

  // Receive queue rings
  output logic [2:0] queue_push,
  output logic [SB_ENTRY_BITS-1:0] queue_entry,
  input  logic [2:0] queue_full,

  output logic error
);

  localparam logic [1:0] ROUTE_TRAIN = 2'd0;
  localparam logic [1:0] ROUTE_REGISTERS = 2'd1;
  localparam logic [1:0] ROUTE_ADAPTER = 2'd2;
  localparam logic [1:0] ROUTE_DROP = 2'd3;

  // Register the pins
  logic data_q;
  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      data_q <= sb_rx_data;
      valid_q <= sb_rx_valid;
    end
  end

  // Frame only from the first idle cycle after reset
  // A reset can end in the middle of a partner packet. The rest of that packet
  // is not a framing error, because this side never saw its start.
  logic sampled_q;
  logic listen_q;
  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_q <= 1'b0;
      listen_q <= 1'b0;
    end else begin
      sampled_q <= 1'b1;
      listen_q <= listen_q | (sampled_q & ~valid_q);
    end
  end

  assign run = valid_q & listen_q;

  // Frame packets by the length of each valid run
  // A run longer than 64 saturates the count at 65 and is rejected when it ends.
  logic [6:0] run_q;
  logic [63:0] shift_q;
  logic packet_end;
  logic packet_good;

  assign packet_end = ~run & (run_q != 7'd0);
  assign packet_good = packet_end & (run_q == 7'd64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= '0;
      shift_q <= '0;
    end else if (run) begin
      run_q <= (run_q == 7'd65) ? run_q : run_q + 7'd1;
      shift_q <= {data_q, shift_q[63:1]};
    end else begin
      run_q <= '0;
    end
  end

  // Pair each header with its data packet
  // The data packet must start within 64 cycles of the end of its header.
  logic expect_data_q;
  logic [6:0] wait_q;
  logic [63:0] header_q;
  logic complete_q;
  logic data_missing;

  assign data_missing = expect_data_q & ~run & (run_q == 7'd0) & (wait_q == 7'd64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data_q <= 1'b0;
      wait_q <= '0;
      header_q <= '0;
      complete_q <= 1'b0;
    end else begin
      complete_q <= packet_good & (expect_data_q | ~shift_q[SB_DP_BIT]);
      if (packet_good && !expect_data_q) begin
        header_q <= shift_q;
      end
      if (packet_good) begin
        expect_data_q <= ~expect_data_q & shift_q[SB_DP_BIT];
      end else if (packet_end || data_missing) begin
        expect_data_q <= 1'b0;
      end
      if (!expect_data_q || run) begin
        wait_q <= '0;
      end else if (run_q == 7'd0) begin
        wait_q <= wait_q + 7'd1;
      end
    end
  end

  // Sort complete messages
  logic [7:0] code;
  logic initialization;
  logic credit_only;
  logic [1:0] route;
  logic [2:0] ring;
  logic full;
  logic [63:0] data;
  logic overflow;

  assign code = header_q[SB_CODE_LSB+:8];
  assign initialization = (code == SB_SBINIT_REQ) | (code == SB_SBINIT_RSP);
  assign credit_only = code == SB_CREDIT;
  assign data = shift_q & {64{header_q[SB_DP_BIT]}};

  always_comb begin
    case (code)
      SB_TRAIN_REQ, SB_TRAIN_RSP: route = ROUTE_TRAIN;
      SB_CFG_RD, SB_CFG_WR: route = ROUTE_REGISTERS;
      SB_CFG_CPL, SB_ADAPTER: route = ROUTE_ADAPTER;
      default: route = ROUTE_DROP;
    endcase
  end

  // File the message in the ring of its code
  always_comb begin
    case (code)
      SB_TRAIN_REQ, SB_TRAIN_RSP: ring = 3'b001 << SB_RING_TRAIN;
      SB_CFG_CPL: ring = 3'b001 << SB_RING_COMPLETION;
      default: ring = 3'b001 << SB_RING_REQUEST;
    endcase
  end

  assign full = |(ring & queue_full);

  assign request_seen = complete_q & (code == SB_SBINIT_REQ);
  assign response_seen = complete_q & (code == SB_SBINIT_RSP);
  assign seen_empty = header_q[SB_INFO_LSB];
  assign seen_loaded = header_q[SB_INFO_LSB+1];

  assign returned_valid = complete_q & ~initialization & (credit_only | ~full);
  assign returned[SB_RING_TRAIN] = {1'b0, header_q[SB_TRAIN_CREDIT_LSB+:4]};
  assign returned[SB_RING_COMPLETION] = {1'b0, header_q[SB_COMPLETION_CREDIT_LSB+:4]};
  assign returned[SB_RING_REQUEST] = header_q[SB_CREDIT_LSB+:5];

  // Queue the rest once the link is initialized
  // The credit fields are cleared because they mean nothing past this point.
  assign queue_push = {3{complete_q & done & ~initialization & ~credit_only & ~full}} & ring;
  assign queue_entry = {8'd0, route, data, header_q[63:56], 8'd0, header_q[47:38], 6'd0, header_q[31:0]};
  assign overflow = complete_q & done & ~initialization & ~credit_only & full;

  // Report framing faults and overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= (packet_end & ~packet_good) | data_missing | overflow;
    end
  end

endmodule
