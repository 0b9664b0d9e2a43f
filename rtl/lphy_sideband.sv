// Sideband

module lphy_sideband
  import lphy_pkg::*;
(
  // Clocks and resets
  input  logic clk_sb,
  input  logic sb_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  // Sideband pins
  output logic sb_tx_data,
  output logic sb_tx_valid,
  input  logic sb_rx_data,
  input  logic sb_rx_valid,

  // RDI configuration interface
  input  logic [31:0] lp_cfg,
  input  logic lp_cfg_vld,
  input  logic lp_cfg_crd,
  output logic [31:0] pl_cfg,
  output logic pl_cfg_vld,
  output logic pl_cfg_crd,
  output logic pl_cfg_rdy,

  // Training
  input  logic sbinit_start,
  output logic sbinit_done,
  input  logic train_out_vld,
  output logic train_out_rdy,
  input  logic [127:0] train_out,
  output logic train_in_vld,
  output logic [127:0] train_in,

  // Register access
  output logic reg_vld,
  output logic reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic reg_error,

  output logic link_error
);

  // Queue messages for the partner
  logic [2:0] tx_push;
  logic [SB_ENTRY_BITS-1:0] tx_entry;
  logic [2:0] tx_full;
  logic [2:0] tx_valid;
  logic [2:0][SB_ENTRY_BITS-1:0] tx_head;
  logic [2:0] tx_pop;
  logic tx_running;
  logic queue_flush;
  logic [2:0] credit_available;

  lphy_sb_fifo #(
    .ONE_HEAD(1'b1)
  ) u_tx_queue (
    .scan_en(scan_en),
    .wclk(clk_core),
    .wrst_n(core_rst_n),
    .wflush(1'b0),
    .wpush(tx_push),
    .wentry(tx_entry),
    .wfull(tx_full),
    .wrunning(),
    .wreleased(),
    .rclk(clk_sb),
    .rrst_n(sb_rst_n),
    .rflush(queue_flush),
    .rready(credit_available),
    .rpop(tx_pop),
    .rvalid(tx_valid),
    .rentry(tx_head),
    .rrunning(tx_running)
  );

  // Queue messages from the partner
  logic [2:0] rx_push;
  logic [SB_ENTRY_BITS-1:0] rx_entry;
  logic [2:0] rx_full;
  logic rx_running;
  logic [2:0][4:0] rx_released;
  logic [2:0] rx_valid;
  logic [2:0][SB_ENTRY_BITS-1:0] rx_head;
  logic [2:0] rx_pop;
  logic rx_core_running;

  lphy_sb_fifo u_rx_queue (
    .scan_en(scan_en),
    .wclk(clk_sb),
    .wrst_n(sb_rst_n),
    .wflush(queue_flush),
    .wpush(rx_push),
    .wentry(rx_entry),
    .wfull(rx_full),
    .wrunning(rx_running),
    .wreleased(rx_released),
    .rclk(clk_core),
    .rrst_n(core_rst_n),
    .rflush(1'b0),
    .rready(3'b111),
    .rpop(rx_pop),
    .rvalid(rx_valid),
    .rentry(rx_head),
    .rrunning(rx_core_running)
  );

  // Bring sbinit_start over
  logic start_sync;

  lphy_sync u_start_sync (
    .clk(clk_sb),
    .rst_n(sb_rst_n),
    .d(sbinit_start),
    .q(start_sync)
  );

  // Initialize the sideband
  logic request_seen;
  logic response_seen;
  logic seen_empty;
  logic seen_loaded;
  logic request_pending;
  logic request_sent;
  logic response_pending;
  logic response_sent;
  logic empty;
  logic loaded;
  logic credit_load;
  logic credit_clear;
  logic done;

  lphy_sb_init u_init (
    .clk(clk_sb),
    .rst_n(sb_rst_n),
    .start(start_sync),
    .tx_running(tx_running),
    .rx_running(rx_running),
    .request_seen(request_seen),
    .response_seen(response_seen),
    .seen_empty(seen_empty),
    .seen_loaded(seen_loaded),
    .request_pending(request_pending),
    .request_sent(request_sent),
    .response_pending(response_pending),
    .response_sent(response_sent),
    .empty(empty),
    .loaded(loaded),
    .flush_q(queue_flush),
    .credit_load(credit_load),
    .credit_clear(credit_clear),
    .done(done)
  );

  // Count credits
  logic returned_valid;
  logic [2:0][4:0] returned;
  logic [2:0] credit_consume;
  logic credit_take;
  logic [2:0][4:0] credit_owed;

  lphy_sb_credits u_credits (
    .clk(clk_sb),
    .rst_n(sb_rst_n),
    .load(credit_load),
    .clear(credit_clear),
    .done(done),
    .returned_valid(returned_valid),
    .returned(returned),
    .consume(credit_consume),
    .available(credit_available),
    .released(rx_released),
    .take(credit_take),
    .owed(credit_owed)
  );

  // Send packets
  lphy_sb_serializer u_serializer (
    .clk(clk_sb),
    .rst_n(sb_rst_n),
    .queue_valid(tx_valid),
    .queue_entry(tx_head),
    .queue_pop(tx_pop),
    .request_pending(request_pending),
    .request_sent(request_sent),
    .response_pending(response_pending),
    .response_sent(response_sent),
    .empty(empty),
    .loaded(loaded),
    .credit_available(credit_available),
    .credit_consume(credit_consume),
    .credit_owed(credit_owed),
    .credit_take(credit_take),
    .sb_tx_data(sb_tx_data),
    .sb_tx_valid(sb_tx_valid)
  );

  // Receive packets
  logic sb_error;

  lphy_sb_deserializer u_deserializer (
    .clk(clk_sb),
    .rst_n(sb_rst_n),
    .sb_rx_data(sb_rx_data),
    .sb_rx_valid(sb_rx_valid),
    .done(done),
    .request_seen(request_seen),
    .response_seen(response_seen),
    .seen_empty(seen_empty),
    .seen_loaded(seen_loaded),
    .returned_valid(returned_valid),
    .returned(returned),
    .queue_push(rx_push),
    .queue_entry(rx_entry),
    .queue_full(rx_full),
    .error(sb_error)
  );

  // Report initialization to training
  // After a core reset the synchronized level can still show the old session
  // for a few cycles, so it is masked until the receive queue has finished the
  // flush handshake, by which time the sideband has left DONE.
  logic done_q;
  logic done_sync;

  // Register the decoded state before it crosses
  always_ff @(posedge clk_sb) begin
    if (!sb_rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done;
    end
  end

  lphy_sync u_done_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(done_q),
    .q(done_sync)
  );

  assign sbinit_done = done_sync & rx_core_running;

  // Pass sideband errors to the core as one pulse each
  // Errors that arrive before the core has answered the last one are merged.
  logic error_request_q;
  logic error_acknowledge_sync;
  logic error_request_sync;
  logic error_acknowledge_q;

  always_ff @(posedge clk_sb) begin
    if (!sb_rst_n) begin
      error_request_q <= 1'b0;
    end else begin
      error_request_q <= sb_error | (error_request_q & ~error_acknowledge_sync);
    end
  end

  lphy_sync u_error_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(error_request_q),
    .q(error_request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      error_acknowledge_q <= 1'b0;
    end else begin
      error_acknowledge_q <= error_request_sync;
    end
  end

  lphy_sync u_error_acknowledge_sync (
    .clk(clk_sb),
    .rst_n(sb_rst_n),
    .d(error_acknowledge_q),
    .q(error_acknowledge_sync)
  );

  assign link_error = error_request_sync & ~error_acknowledge_q;

  // Take words from the adapter
  logic cfg_valid;
  logic [63:0] cfg_header;
  logic [63:0] cfg_data;
  logic cfg_pop;

  lphy_cfg_rx u_cfg_rx (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lp_cfg(lp_cfg),
    .lp_cfg_vld(lp_cfg_vld),
    .pl_cfg_crd(pl_cfg_crd),
    .pl_cfg_rdy(pl_cfg_rdy),
    .head_valid(cfg_valid),
    .head_header(cfg_header),
    .head_data(cfg_data),
    .head_pop(cfg_pop)
  );

  // Send words to the adapter
  logic partner_valid;
  logic [63:0] partner_header;
  logic [63:0] partner_data;
  logic partner_done;
  logic local_valid;
  logic [63:0] local_header;
  logic [31:0] local_data;
  logic local_done;

  lphy_cfg_tx u_cfg_tx (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ready(pl_cfg_rdy),
    .lp_cfg_crd(lp_cfg_crd),
    .partner_valid(partner_valid),
    .partner_header(partner_header),
    .partner_data(partner_data),
    .partner_done(partner_done),
    .local_valid(local_valid),
    .local_header(local_header),
    .local_data(local_data),
    .local_done(local_done),
    .pl_cfg(pl_cfg),
    .pl_cfg_vld(pl_cfg_vld)
  );

  // Route messages
  lphy_sb_router u_router (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sbinit_done(sbinit_done),
    .rx_valid(rx_valid),
    .rx_entry(rx_head),
    .rx_pop(rx_pop),
    .tx_full(tx_full),
    .tx_push(tx_push),
    .tx_entry(tx_entry),
    .train_out_vld(train_out_vld),
    .train_out_rdy(train_out_rdy),
    .train_out(train_out),
    .train_in_vld(train_in_vld),
    .train_in(train_in),
    .cfg_valid(cfg_valid),
    .cfg_header(cfg_header),
    .cfg_data(cfg_data),
    .cfg_pop(cfg_pop),
    .partner_valid(partner_valid),
    .partner_header(partner_header),
    .partner_data(partner_data),
    .partner_done(partner_done),
    .local_valid(local_valid),
    .local_header(local_header),
    .local_data(local_data),
    .local_done(local_done),
    .reg_vld(reg_vld),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

endmodule
