// Configuration interface transmit

module lphy_cfg_tx
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready,

  // Credits from the adapter
  input  logic lp_cfg_crd,

  // Message from the partner
  input  logic partner_valid,
  input  logic [63:0] partner_header,
  input  logic [63:0] partner_data,
  output logic partner_done,

  // Local completion
  input  logic local_valid,
  input  logic [63:0] local_header,
  input  logic [31:0] local_data,
  output logic local_done,

  // RDI words to the adapter
  output logic [31:0] pl_cfg,
  output logic pl_cfg_vld
);

  logic [3:0] credits_q;
  logic busy_q;
  logic local_q;
  logic [1:0] word_q;
  logic start;
  logic [63:0] header;
  logic [63:0] data;
  logic last;

  // Start a message with a credit, partner messages first
  assign start = ~busy_q & (credits_q != 4'd0) & (partner_valid | local_valid);

  // Count credits only while pl_cfg_rdy is 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + {3'd0, lp_cfg_crd & ready} - {3'd0, start};
    end
  end

  // Step through the words
  assign header = local_q ? local_header : partner_header;
  assign data = local_q ? {32'd0, local_data} : partner_data;

  always_comb begin
    case (word_q)
      2'd0: last = 1'b0;
      2'd1: last = ~header[SB_DP_BIT];
      2'd2: last = ~header[SB_DL_BIT];
      default: last = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      local_q <= 1'b0;
      word_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      local_q <= ~partner_valid;
      word_q <= '0;
    end else if (busy_q) begin
      busy_q <= ~last;
      word_q <= word_q + 2'd1;
    end
  end

  assign partner_done = busy_q & last & ~local_q;
  assign local_done = busy_q & last & local_q;

  // Drive the words from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_cfg <= '0;
      pl_cfg_vld <= 1'b0;
    end else begin
      pl_cfg_vld <= busy_q;
      case (word_q)
        2'd0: pl_cfg <= header[31:0];
        2'd1: pl_cfg <= header[63:32];
        2'd2: pl_cfg <= data[31:0];
        default: pl_cfg <= data[63:32];
      endcase
    end
  end

endmodule
