// Hornero-LPHY top level

module lphy_top
  import lphy_pkg::*;
#(
  parameter int COMPARE_LANES = 17
) (
  // Clocks and resets
  input  logic clk_core,
  input  logic clk_rx,
  input  logic clk_sb,
  input  logic rst_core_n,
  input  logic rst_rx_n,
  input  logic rst_sb_n,

  // RDI main data path
  input  logic lp_irdy,
  input  logic lp_valid,
  input  logic [511:0] lp_data,
  output logic pl_trdy,
  output logic pl_valid,
  output logic [511:0] pl_data,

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

  // RDI configuration interface
  input  logic [31:0] lp_cfg,
  input  logic lp_cfg_vld,
  input  logic lp_cfg_crd,
  output logic [31:0] pl_cfg,
  output logic pl_cfg_vld,
  output logic pl_cfg_crd,
  output logic pl_cfg_rdy,

  // Mainband transmit, electrical PHY side
  output logic [543:0] tx_data,
  output logic [15:0] tx_valid,
  output logic [15:0] tx_rvalid,
  output logic [15:0] tx_track,
  output logic tx_clk_en,
  output logic [33:0] tx_lane_en,

  // Mainband receive on clk_rx
  input  logic [543:0] rx_data,
  input  logic [15:0] rx_valid,
  input  logic [15:0] rx_rvalid,

  // Sideband on clk_sb
  output logic sb_tx_data,
  output logic sb_tx_valid,
  input  logic sb_rx_data,
  input  logic sb_rx_valid,

  // Scan and test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic rx_rst_n;
  logic rx_rst_async_n;
  logic sb_rst_n;

  lphy_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n),
    .rst_async_n()
  );

  lphy_reset_sync u_rx_reset (
    .clk(clk_rx),
    .rst_in_n(rst_rx_n),
    .test_mode(test_mode),
    .rst_out_n(rx_rst_n),
    .rst_async_n(rx_rst_async_n)
  );

  lphy_reset_sync u_sb_reset (
    .clk(clk_sb),
    .rst_in_n(rst_sb_n),
    .test_mode(test_mode),
    .rst_out_n(sb_rst_n),
    .rst_async_n()
  );

  // Register settings
  logic [23:0] set_timeout;
  logic [7:0] set_clk_idle;
  logic set_free_run;
  logic [9:0] set_compare_beats;
  logic [7:0] set_error_limit;
  logic set_force_x16;
  logic set_use_rvalid;
  logic set_retrain;

  // Trained link configuration
  logic [1:0] tx_width;
  logic tx_reversed;
  logic [5:0] tx_fail_a;
  logic tx_fail_a_vld;
  logic [5:0] tx_fail_b;
  logic tx_fail_b_vld;
  logic [1:0] rx_width;
  logic [5:0] rx_fail_a;
  logic rx_fail_a_vld;
  logic [5:0] rx_fail_b;
  logic rx_fail_b_vld;

  // Transmit control
  logic [1:0] tx_mode;
  logic tx_reseed;
  logic tx_clk_run;
  logic tx_accept;
  logic tx_empty;

  // Receive control and results
  logic rx_deliver;
  logic rx_reseed;
  logic rx_ready;
  logic rx_reset_seen;
  logic rx_overflow;
  logic rx_valid_error;
  logic compare_start;
  logic compare_phase;
  logic compare_done;
  logic [33:0] compare_fail;
  logic [34*8-1:0] error_counts;
  logic laneid_start;
  logic laneid_done;
  logic [33:0] laneid_match;
  logic [33:0] laneid_swap;

  // Sideband messages between router and training
  logic sbinit_start;
  logic sbinit_done;
  logic train_msg_out_vld;
  logic train_msg_out_rdy;
  logic [127:0] train_msg_out;
  logic train_msg_in_vld;
  logic [127:0] train_msg_in;
  logic sb_link_error;

  // Register access from the router
  logic reg_vld;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_error;

  // Training status
  logic [3:0] lt_state;

  lphy_tx u_tx (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lp_irdy(lp_irdy),
    .lp_valid(lp_valid),
    .lp_data(lp_data),
    .pl_trdy(pl_trdy),
    .mode(tx_mode),
    .accept(tx_accept),
    .reseed(tx_reseed),
    .clk_run(tx_clk_run),
    .width(tx_width),
    .reversed(tx_reversed),
    .fail_a(tx_fail_a),
    .fail_a_vld(tx_fail_a_vld),
    .fail_b(tx_fail_b),
    .fail_b_vld(tx_fail_b_vld),
    .free_run(set_free_run),
    .clk_idle(set_clk_idle),
    .empty(tx_empty),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_rvalid(tx_rvalid),
    .tx_track(tx_track),
    .tx_clk_en(tx_clk_en),
    .tx_lane_en(tx_lane_en)
  );

  lphy_rx #(
    .COMPARE_LANES(COMPARE_LANES)
  ) u_rx (
    .clk_rx(clk_rx),
    .rx_rst_n(rx_rst_n),
    .rx_rst_async_n(rx_rst_async_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_rvalid(rx_rvalid),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .width(rx_width),
    .fail_a(rx_fail_a),
    .fail_a_vld(rx_fail_a_vld),
    .fail_b(rx_fail_b),
    .fail_b_vld(rx_fail_b_vld),
    .use_rvalid(set_use_rvalid),
    .deliver(rx_deliver),
    .reseed(rx_reseed),
    .ready(rx_ready),
    .reset_seen(rx_reset_seen),
    .overflow(rx_overflow),
    .valid_error(rx_valid_error),
    .compare_start(compare_start),
    .compare_phase(compare_phase),
    .compare_beats(set_compare_beats),
    .error_limit(set_error_limit),
    .compare_done(compare_done),
    .compare_fail(compare_fail),
    .error_counts(error_counts),
    .laneid_start(laneid_start),
    .laneid_done(laneid_done),
    .laneid_match(laneid_match),
    .laneid_swap(laneid_swap)
  );

  lphy_sideband u_sideband (
    .clk_sb(clk_sb),
    .sb_rst_n(sb_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .sb_tx_data(sb_tx_data),
    .sb_tx_valid(sb_tx_valid),
    .sb_rx_data(sb_rx_data),
    .sb_rx_valid(sb_rx_valid),
    .lp_cfg(lp_cfg),
    .lp_cfg_vld(lp_cfg_vld),
    .lp_cfg_crd(lp_cfg_crd),
    .pl_cfg(pl_cfg),
    .pl_cfg_vld(pl_cfg_vld),
    .pl_cfg_crd(pl_cfg_crd),
    .pl_cfg_rdy(pl_cfg_rdy),
    .sbinit_start(sbinit_start),
    .sbinit_done(sbinit_done),
    .train_out_vld(train_msg_out_vld),
    .train_out_rdy(train_msg_out_rdy),
    .train_out(train_msg_out),
    .train_in_vld(train_msg_in_vld),
    .train_in(train_msg_in),
    .reg_vld(reg_vld),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .link_error(sb_link_error)
  );

  lphy_regs u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .vld(reg_vld),
    .write(reg_write),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .rdata(reg_rdata),
    .error(reg_error),
    .timeout(set_timeout),
    .clk_idle(set_clk_idle),
    .free_run(set_free_run),
    .compare_beats(set_compare_beats),
    .error_limit(set_error_limit),
    .force_x16(set_force_x16),
    .use_rvalid(set_use_rvalid),
    .retrain(set_retrain),
    .lt_state(lt_state),
    .tx_width(tx_width),
    .tx_reversed(tx_reversed),
    .tx_fail_a(tx_fail_a),
    .tx_fail_a_vld(tx_fail_a_vld),
    .tx_fail_b(tx_fail_b),
    .tx_fail_b_vld(tx_fail_b_vld),
    .rx_width(rx_width),
    .rx_fail_a(rx_fail_a),
    .rx_fail_a_vld(rx_fail_a_vld),
    .rx_fail_b(rx_fail_b),
    .rx_fail_b_vld(rx_fail_b_vld),
    .rx_overflow(rx_overflow),
    .rx_valid_error(rx_valid_error),
    .sb_link_error(sb_link_error),
    .error_counts(error_counts)
  );

  lphy_train #(
    .COMPARE_LANES(COMPARE_LANES)
  ) u_train (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .lp_state_req(lp_state_req),
    .pl_state_sts(pl_state_sts),
    .lp_linkerror(lp_linkerror),
    .pl_inband_pres(pl_inband_pres),
    .pl_error(pl_error),
    .pl_cerror(pl_cerror),
    .pl_nferror(pl_nferror),
    .pl_trainerror(pl_trainerror),
    .pl_phyinrecenter(pl_phyinrecenter),
    .pl_stallreq(pl_stallreq),
    .lp_stallack(lp_stallack),
    .pl_speedmode(pl_speedmode),
    .pl_lnk_cfg(pl_lnk_cfg),
    .pl_clk_req(pl_clk_req),
    .lp_clk_ack(lp_clk_ack),
    .lp_wake_req(lp_wake_req),
    .pl_wake_ack(pl_wake_ack),
    .sbinit_start(sbinit_start),
    .sbinit_done(sbinit_done),
    .msg_out_vld(train_msg_out_vld),
    .msg_out_rdy(train_msg_out_rdy),
    .msg_out(train_msg_out),
    .msg_in_vld(train_msg_in_vld),
    .msg_in(train_msg_in),
    .timeout(set_timeout),
    .force_x16(set_force_x16),
    .retrain(set_retrain),
    .state(lt_state),
    .tx_mode(tx_mode),
    .tx_accept(tx_accept),
    .tx_reseed(tx_reseed),
    .tx_clk_run(tx_clk_run),
    .tx_empty(tx_empty),
    .tx_width(tx_width),
    .tx_reversed(tx_reversed),
    .tx_fail_a(tx_fail_a),
    .tx_fail_a_vld(tx_fail_a_vld),
    .tx_fail_b(tx_fail_b),
    .tx_fail_b_vld(tx_fail_b_vld),
    .rx_width(rx_width),
    .rx_fail_a(rx_fail_a),
    .rx_fail_a_vld(rx_fail_a_vld),
    .rx_fail_b(rx_fail_b),
    .rx_fail_b_vld(rx_fail_b_vld),
    .rx_deliver(rx_deliver),
    .rx_reseed(rx_reseed),
    .rx_ready(rx_ready),
    .rx_reset_seen(rx_reset_seen),
    .rx_overflow(rx_overflow),
    .rx_valid_error(rx_valid_error),
    .sb_link_error(sb_link_error),
    .compare_start(compare_start),
    .compare_phase(compare_phase),
    .compare_done(compare_done),
    .compare_fail(compare_fail),
    .laneid_start(laneid_start),
    .laneid_done(laneid_done),
    .laneid_match(laneid_match),
    .laneid_swap(laneid_swap)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
