// Sideband message router

module lphy_sb_router
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sbinit_done,

  // Receive ring heads
  input  logic [2:0] rx_valid,
  input  logic [2:0][SB_ENTRY_BITS-1:0] rx_entry,
  output logic [2:0] rx_pop,

  // Transmit rings
  input  logic [2:0] tx_full,
  output logic [2:0] tx_push,
  output logic [SB_ENTRY_BITS-1:0] tx_entry,

  // Training
  input  logic train_out_vld,
  output logic train_out_rdy,
  input  logic [127:0] train_out,
  output logic train_in_vld,
  output logic [127:0] train_in,

  // Adapter messages from lp_cfg
  input  logic cfg_valid,
  input  logic [63:0] cfg_header,
  input  logic [63:0] cfg_data,
  output logic cfg_pop,

  // Messages to pl_cfg
  output logic partner_valid,
  output logic [63:0] partner_header,
  output logic [63:0] partner_data,
  input  logic partner_done,
  output logic local_valid,
  output logic [63:0] local_header,
  output logic [31:0] local_data,
  input  logic local_done,

  // Register access
  output logic reg_vld,
  output logic reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic reg_error
);

  localparam logic [1:0] ROUTE_REGISTERS = 2'd1;
  localparam logic [1:0] ROUTE_ADAPTER = 2'd2;
  localparam logic [1:0] ROUTE_DROP = 2'd3;

  // Deliver the training ring
  // Training exchanges messages only while the sideband is initialized.
  logic to_train;

  assign to_train = rx_valid[SB_RING_TRAIN] & sbinit_done;
  assign train_in_vld = to_train;
  assign train_in = rx_entry[SB_RING_TRAIN][127:0];

  // Classify the request ring head
  logic [SB_ENTRY_BITS-1:0] request;
  logic [1:0] route;
  logic to_registers;
  logic request_adapter;
  logic to_drop;

  assign request = rx_entry[SB_RING_REQUEST];
  assign route = request[129:128];
  assign to_registers = rx_valid[SB_RING_REQUEST] & (route == ROUTE_REGISTERS);
  assign request_adapter = rx_valid[SB_RING_REQUEST] & (route == ROUTE_ADAPTER);
  assign to_drop = rx_valid[SB_RING_REQUEST] & (route == ROUTE_DROP);

  // Offer completions, then adapter messages, to pl_cfg
  // The choice is made a cycle ahead and held while a message is offered,
  // because the words are read from the head as they go out.
  logic pick_request_q;

  assign partner_valid = pick_request_q ? request_adapter : rx_valid[SB_RING_COMPLETION];
  assign partner_header = pick_request_q ? request[63:0] : rx_entry[SB_RING_COMPLETION][63:0];
  assign partner_data = pick_request_q ? request[127:64] : rx_entry[SB_RING_COMPLETION][127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_request_q <= 1'b0;
    end else if (!partner_valid || partner_done) begin
      pick_request_q <= ~rx_valid[SB_RING_COMPLETION];
    end
  end

  // Classify the adapter head
  logic [7:0] cfg_code;
  logic cfg_access;
  logic cfg_adapter;
  logic cfg_local;
  logic cfg_partner;
  logic cfg_discard;

  assign cfg_code = cfg_header[SB_CODE_LSB+:8];
  assign cfg_access = (cfg_code == SB_CFG_RD) | (cfg_code == SB_CFG_WR);
  assign cfg_adapter = cfg_code == SB_ADAPTER;
  assign cfg_local = cfg_valid & cfg_access & ~cfg_header[SB_REMOTE_BIT];
  assign cfg_partner = cfg_valid & ((cfg_access & cfg_header[SB_REMOTE_BIT]) | cfg_adapter);
  assign cfg_discard = cfg_valid & ~cfg_access & ~cfg_adapter;

  // Grant one register access, the partner first
  logic remote_busy_q;
  logic local_busy_q;
  logic remote_grant;
  logic local_grant;
  logic remote_push;
  logic [63:0] request_header;
  logic [31:0] request_data;

  assign remote_grant = to_registers & ~remote_busy_q;
  assign local_grant = cfg_local & ~local_busy_q & ~remote_grant;
  assign request_header = remote_grant ? request[63:0] : cfg_header;
  assign request_data = remote_grant ? request[95:64] : cfg_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_busy_q <= 1'b0;
      local_busy_q <= 1'b0;
    end else begin
      remote_busy_q <= remote_grant | (remote_busy_q & ~remote_push);
      local_busy_q <= local_grant | (local_busy_q & ~local_done);
    end
  end

  // Present the access to the registers
  // A write without data writes zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_vld <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_vld <= remote_grant | local_grant;
      if (remote_grant || local_grant) begin
        reg_write <= request_header[SB_CODE_LSB+:8] == SB_CFG_WR;
        reg_addr <= request_header[SB_INFO_LSB+:16];
        reg_wdata <= request_data & {32{request_header[SB_DP_BIT]}};
      end
    end
  end

  // Follow the access to its result
  logic [1:0] remote_stage_q;
  logic [1:0] local_stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_stage_q <= '0;
      local_stage_q <= '0;
    end else begin
      remote_stage_q <= {remote_stage_q[0], remote_grant};
      local_stage_q <= {local_stage_q[0], local_grant};
    end
  end

  // Build the completions
  logic remote_valid_q;
  logic [7:0] remote_sub_q;
  logic [7:0] remote_tag_q;
  logic remote_remote_q;
  logic remote_read_q;
  logic remote_error_q;
  logic [31:0] remote_data_q;
  logic [7:0] local_sub_q;
  logic [7:0] local_tag_q;
  logic local_read_q;
  logic local_valid_q;
  logic local_error_q;
  logic [31:0] local_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_valid_q <= 1'b0;
      remote_sub_q <= '0;
      remote_tag_q <= '0;
      remote_remote_q <= 1'b0;
      remote_read_q <= 1'b0;
      remote_error_q <= 1'b0;
      remote_data_q <= '0;
    end else begin
      remote_valid_q <= remote_stage_q[1] | (remote_valid_q & ~remote_push);
      if (remote_grant) begin
        remote_sub_q <= request[SB_SUB_LSB+:8];
        remote_tag_q <= request[SB_TAG_LSB+:8];
        remote_remote_q <= request[SB_REMOTE_BIT];
        remote_read_q <= request[SB_CODE_LSB+:8] == SB_CFG_RD;
      end
      if (remote_stage_q[1]) begin
        remote_error_q <= reg_error;
        remote_data_q <= reg_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid_q <= 1'b0;
      local_sub_q <= '0;
      local_tag_q <= '0;
      local_read_q <= 1'b0;
      local_error_q <= 1'b0;
      local_data_q <= '0;
    end else begin
      local_valid_q <= local_stage_q[1] | (local_valid_q & ~local_done);
      if (local_grant) begin
        local_sub_q <= cfg_header[SB_SUB_LSB+:8];
        local_tag_q <= cfg_header[SB_TAG_LSB+:8];
        local_read_q <= cfg_code == SB_CFG_RD;
      end
      if (local_stage_q[1]) begin
        local_error_q <= reg_error;
        local_data_q <= reg_rdata;
      end
    end
  end

  logic [63:0] remote_header;

  assign remote_header = {7'd0, remote_remote_q, 8'd0, remote_tag_q, 1'b0, remote_read_q, 6'd0, 15'd0, remote_error_q, remote_sub_q, SB_CFG_CPL};
  assign local_header = {7'd0, 1'b0, 8'd0, local_tag_q, 1'b0, local_read_q, 6'd0, 15'd0, local_error_q, local_sub_q, SB_CFG_CPL};
  assign local_valid = local_valid_q;
  assign local_data = local_data_q;

  // Fill the transmit rings: training, completions, adapter
  // A source whose ring is full gives way to the next one.
  logic train_push;
  logic cfg_push;

  assign train_out_rdy = ~tx_full[SB_RING_TRAIN] & sbinit_done;
  assign train_push = train_out_vld & train_out_rdy;
  assign remote_push = remote_valid_q & ~tx_full[SB_RING_COMPLETION] & ~train_push;
  assign cfg_push = cfg_partner & ~tx_full[SB_RING_REQUEST] & ~train_push & ~remote_push;

  assign tx_push[SB_RING_TRAIN] = train_push;
  assign tx_push[SB_RING_COMPLETION] = remote_push;
  assign tx_push[SB_RING_REQUEST] = cfg_push;

  always_comb begin
    if (train_push) begin
      tx_entry = {10'd0, train_out};
    end else if (remote_push) begin
      tx_entry = {10'd0, 32'd0, remote_data_q, remote_header};
    end else begin
      tx_entry = {10'd0, cfg_data, cfg_header};
    end
  end

  // Release the heads
  assign rx_pop[SB_RING_TRAIN] = to_train;
  assign rx_pop[SB_RING_COMPLETION] = partner_done & ~pick_request_q;
  assign rx_pop[SB_RING_REQUEST] = remote_grant | to_drop | (partner_done & pick_request_q);
  assign cfg_pop = cfg_push | local_grant | cfg_discard;

endmodule
