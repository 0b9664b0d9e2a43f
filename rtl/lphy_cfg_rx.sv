// Configuration interface receive slots

module lphy_cfg_rx
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // RDI words from the adapter
  input  logic [31:0] lp_cfg,
  input  logic lp_cfg_vld,
  output logic pl_cfg_crd,
  output logic pl_cfg_rdy,

  // Oldest complete message
  output logic head_valid,
  output logic [63:0] head_header,
  output logic [63:0] head_data,
  input  logic head_pop
);

  localparam int SLOTS = CFG_CREDITS;

  logic [1:0] write_slot_q;
  logic [1:0] read_slot_q;
  logic [2:0] count_q;
  logic [1:0] word_q;
  logic long_q;
  logic accept;
  logic last;

  // Raise ready one cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_cfg_rdy <= 1'b0;
    end else begin
      pl_cfg_rdy <= 1'b1;
    end
  end

  // Take a word while ready and a slot is free
  assign accept = lp_cfg_vld & pl_cfg_rdy & (count_q != 3'(SLOTS));

  always_comb begin
    case (word_q)
      2'd0: last = 1'b0;
      2'd1: last = ~lp_cfg[SB_DP_BIT-32];
      2'd2: last = ~long_q;
      default: last = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= '0;
      long_q <= 1'b0;
      write_slot_q <= '0;
    end else if (accept) begin
      word_q <= last ? 2'd0 : word_q + 2'd1;
      if (word_q == 2'd1) begin
        long_q <= lp_cfg[SB_DL_BIT-32];
      end
      if (last) begin
        write_slot_q <= write_slot_q + 2'd1;
      end
    end
  end

  // Count complete messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_q + {2'd0, accept & last} - {2'd0, head_pop};
      if (head_pop) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end
  end

  // Store words in the slots
  // Header bits 63 to 57 are reserved and the credit field is filled in by the
  // serializer, so neither is stored.
  logic [63:0] slot_header [SLOTS];
  logic [63:0] slot_data [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic [31:0] header_low_q;
    logic [18:0] header_high_q;
    logic [31:0] data_low_q;
    logic [31:0] data_high_q;

    lphy_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(accept & (write_slot_q == 2'(s))),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        header_low_q <= '0;
        header_high_q <= '0;
        data_low_q <= '0;
        data_high_q <= '0;
      end else begin
        case (word_q)
          2'd0: header_low_q <= lp_cfg;
          2'd1: header_high_q <= lp_cfg[24:6];
          2'd2: data_low_q <= lp_cfg;
          default: data_high_q <= lp_cfg;
        endcase
      end
    end

    assign slot_header[s] = {7'd0, header_high_q, 6'd0, header_low_q};
    assign slot_data[s] = {data_high_q, data_low_q};
  end

  assign head_valid = count_q != 3'd0;
  assign head_header = slot_header[read_slot_q];
  assign head_data = slot_data[read_slot_q];

  // Return a credit for each slot freed, four after reset
  // The credits start with pl_cfg_rdy and fall with it, so they need no reset
  // gating. The adapter drops every credit that it holds when pl_cfg_rdy falls.
  logic [2:0] owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 3'(SLOTS);
      pl_cfg_crd <= 1'b0;
    end else begin
      owed_q <= owed_q - {2'd0, owed_q != 3'd0} + {2'd0, head_pop};
      pl_cfg_crd <= owed_q != 3'd0;
    end
  end

endmodule
