// Receive data path

module lphy_rx
  import lphy_pkg::*;
#(
  parameter int COMPARE_LANES = 34
) (
  // Clocks and resets
  input  logic clk_rx,
  input  logic rx_rst_n,
  input  logic rx_rst_async_n,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  // Lanes from the electrical PHY
  input  logic [543:0] rx_data,
  input  logic [15:0] rx_valid,
  input  logic [15:0] rx_rvalid,

  // RDI receive
  output logic pl_valid,
  output logic [511:0] pl_data,

  // Trained configuration
  input  logic [1:0] width,
  input  logic [5:0] fail_a,
  input  logic fail_a_vld,
  input  logic [5:0] fail_b,
  input  logic fail_b_vld,
  input  logic use_rvalid,

  // Control and status from training
  input  logic deliver,
  input  logic reseed,
  output logic ready,
  output logic reset_seen,
  output logic overflow,
  output logic valid_error,

  // Pattern compare
  input  logic compare_start,
  input  logic compare_phase,
  input  logic [9:0] compare_beats,
  input  logic [7:0] error_limit,
  output logic compare_done,
  output logic [33:0] compare_fail,
  output logic [34*8-1:0] error_counts,

  // Lane ID check
  input  logic laneid_start,
  output logic laneid_done,
  output logic [33:0] laneid_match,
  output logic [33:0] laneid_swap
);

  // Write side on clk_rx
  logic use_rvalid_rx;
  logic beat;
  logic pattern_error;
  logic [543:0] captured;
  logic write_enable;
  logic [5:0] write_address;
  logic [3:0] write_tag;
  logic [4:0] write_group;
  logic flush_ack;
  logic overflow_toggle;
  logic pattern_toggle;

  // Read side on clk_core
  logic x16;
  logic restart;
  logic checking;
  logic compare_busy;
  logic laneid_busy;
  logic flush_request;
  logic [4:0] write_group_core;
  logic read_enable;
  logic [5:0] read_address;
  logic [6:0] read_pointer;
  logic capture;
  logic r1_valid;
  logic r1_deliver;
  logic r2_deliver;
  logic r2_second;
  logic tag_error;
  logic [543:0] physical;
  logic [3:0] tag;
  logic [511:0] logical;

  lphy_rx_capture u_capture (
    .clk_rx(clk_rx),
    .rst_n(rx_rst_n),
    .use_rvalid(use_rvalid_rx),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_rvalid(rx_rvalid),
    .beat(beat),
    .pattern_error(pattern_error),
    .data(captured)
  );

  lphy_rx_write u_write (
    .clk_rx(clk_rx),
    .rst_n(rx_rst_n),
    .x16(x16),
    .use_rvalid(use_rvalid),
    .deliver(deliver),
    .flush_request(flush_request),
    .read_pointer(read_pointer),
    .beat(beat),
    .pattern_error(pattern_error),
    .use_rvalid_rx(use_rvalid_rx),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_tag(write_tag),
    .write_group(write_group),
    .flush_ack(flush_ack),
    .overflow_toggle(overflow_toggle),
    .pattern_toggle(pattern_toggle)
  );

  lphy_rx_buffer u_buffer (
    .clk_rx(clk_rx),
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(captured),
    .write_tag(write_tag),
    .read_enable(read_enable),
    .read_address(read_address),
    .capture(capture),
    .physical(physical),
    .tag(tag)
  );

  // Restart the buffer at each answer after which the partner starts on idle lanes
  assign restart = laneid_start || compare_start || reseed;
  assign checking = laneid_busy || compare_busy;

  lphy_rx_crossing u_crossing (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .rx_rst_n(rx_rst_async_n),
    .restart(restart),
    .checking(checking),
    .flush_ack(flush_ack),
    .write_group(write_group),
    .overflow_toggle(overflow_toggle),
    .pattern_toggle(pattern_toggle),
    .tag_error(tag_error),
    .flush_request(flush_request),
    .ready(ready),
    .reset_seen(reset_seen),
    .write_group_core(write_group_core),
    .overflow(overflow),
    .valid_error(valid_error)
  );

  lphy_rx_read u_read (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .ready(ready),
    .x16(x16),
    .deliver(deliver),
    .write_group(write_group_core),
    .read_tag(tag),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_pointer(read_pointer),
    .capture(capture),
    .r1_valid(r1_valid),
    .r1_deliver(r1_deliver),
    .r2_deliver(r2_deliver),
    .r2_second(r2_second),
    .tag_error(tag_error)
  );

  lphy_rx_remap u_remap (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .width(width),
    .fail_a(fail_a),
    .fail_a_vld(fail_a_vld),
    .fail_b(fail_b),
    .fail_b_vld(fail_b_vld),
    .load(r1_deliver),
    .physical(physical),
    .x16(x16),
    .logical(logical)
  );

  lphy_rx_merge u_merge (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .x16(x16),
    .ready(ready),
    .deliver(deliver),
    .reseed(reseed),
    .word_valid(r2_deliver),
    .second(r2_second),
    .logical(logical),
    .pl_valid(pl_valid),
    .pl_data(pl_data)
  );

  lphy_rx_compare #(
    .COMPARE_LANES(COMPARE_LANES)
  ) u_compare (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(compare_start),
    .start_phase(compare_phase),
    .beats(compare_beats),
    .error_limit(error_limit),
    .fail_a(fail_a),
    .fail_a_vld(fail_a_vld),
    .fail_b(fail_b),
    .fail_b_vld(fail_b_vld),
    .word_valid(r1_valid),
    .physical(physical),
    .busy(compare_busy),
    .done(compare_done),
    .fail(compare_fail),
    .error_counts(error_counts)
  );

  lphy_rx_laneid u_laneid (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .start(laneid_start),
    .word_valid(r1_valid),
    .physical(physical),
    .busy(laneid_busy),
    .done(laneid_done),
    .match(laneid_match),
    .swap(laneid_swap)
  );

endmodule
