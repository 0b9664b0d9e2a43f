// Receive power-up check in four states

`timescale 1ps / 1ps

module tb_rx_reset;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic rx_running = 1'b0;
  logic rst_core_pin = 1'b1;
  logic rst_rx_pin = 1'b1;
  logic core_rst_n;
  logic rx_rst_n;
  logic rx_rst_async_n;
  logic ready;
  logic reset_seen;
  logic overflow;
  logic valid_error;
  logic pl_valid;
  logic [511:0] pl_data;
  logic compare_done;
  logic [33:0] compare_fail;
  logic [34*8-1:0] error_counts;
  logic laneid_done;
  logic [33:0] laneid_match;
  logic [33:0] laneid_swap;
  int failed = 0;
  int checked = 0;

  always #500 clk_core = ~clk_core;
  always #501 clk_rx = rx_running ? ~clk_rx : 1'b0;

  lphy_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_pin),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  lphy_reset_sync u_rx_reset (
    .clk(clk_rx),
    .rst_in_n(rst_rx_pin),
    .test_mode(1'b0),
    .rst_out_n(rx_rst_n),
    .rst_async_n(rx_rst_async_n)
  );

  lphy_rx dut (
    .clk_rx(clk_rx),
    .rx_rst_n(rx_rst_n),
    .rx_rst_async_n(rx_rst_async_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .rx_data({34{16'h0000}}),
    .rx_valid(16'h0000),
    .rx_rvalid(16'h0000),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .width(2'd0),
    .fail_a(6'd0),
    .fail_a_vld(1'b0),
    .fail_b(6'd0),
    .fail_b_vld(1'b0),
    .use_rvalid(1'b0),
    .deliver(1'b1),
    .reseed(1'b0),
    .ready(ready),
    .reset_seen(reset_seen),
    .overflow(overflow),
    .valid_error(valid_error),
    .compare_start(1'b0),
    .compare_phase(1'b0),
    .compare_beats(10'd64),
    .error_limit(8'd4),
    .compare_done(compare_done),
    .compare_fail(compare_fail),
    .error_counts(error_counts),
    .laneid_start(1'b0),
    .laneid_done(laneid_done),
    .laneid_match(laneid_match),
    .laneid_swap(laneid_swap)
  );

  // Check every control output for a known value
  task check_known(input string when);
    checked = checked + 1;
    if ($isunknown({ready, reset_seen, overflow, valid_error, pl_valid, compare_done, compare_fail, laneid_done,
                    laneid_match, laneid_swap, error_counts, pl_data})) begin
      failed = failed + 1;
      $display("[rx reset] FAIL unknown output %s at %0t", when, $time);
    end
  endtask

  initial begin
    #1;
    rst_core_pin = 1'b0;
    rst_rx_pin = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_pin = 1'b1;
    rst_rx_pin = 1'b1;
    $display("[rx reset] resets released, clk_rx stopped");
    repeat (3) @(negedge clk_core);
    repeat (100) begin
      @(negedge clk_core);
      check_known("with clk_rx stopped");
      if (ready !== 1'b0) begin
        failed = failed + 1;
        $display("[rx reset] FAIL ready while clk_rx is stopped");
      end
    end
    rx_running = 1'b1;
    $display("[rx reset] clk_rx started");
    repeat (40) begin
      @(negedge clk_core);
      check_known("after clk_rx starts");
    end
    if (ready !== 1'b1) begin
      failed = failed + 1;
      $display("[rx reset] FAIL ready after clk_rx starts");
    end
    $display("[rx reset] %0d passed, %0d failed", checked + 1 - failed, failed);
    if (failed != 0) begin
      $fatal(1, "power-up check failed");
    end
    $finish;
  end

endmodule
