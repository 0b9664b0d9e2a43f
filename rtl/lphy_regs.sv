// Registers

module lphy_regs (
  input  logic clk,
  input  logic rst_n,

  // Access from the router
  input  logic vld,
  input  logic write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic error,

  // Settings
  output logic [23:0] timeout,
  output logic [7:0] clk_idle,
  output logic free_run,
  output logic [9:0] compare_beats,
  output logic [7:0] error_limit,
  output logic force_x16,
  output logic use_rvalid,
  output logic retrain,

  // Status
  input  logic [3:0] lt_state,
  input  logic [1:0] tx_width,
  input  logic tx_reversed,
  input  logic [5:0] tx_fail_a,
  input  logic tx_fail_a_vld,
  input  logic [5:0] tx_fail_b,
  input  logic tx_fail_b_vld,
  input  logic [1:0] rx_width,
  input  logic [5:0] rx_fail_a,
  input  logic rx_fail_a_vld,
  input  logic [5:0] rx_fail_b,
  input  logic rx_fail_b_vld,

  // Error events
  input  logic rx_overflow,
  input  logic rx_valid_error,
  input  logic sb_link_error,
  input  logic [34*8-1:0] error_counts
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4859;

  // Decode the address
  logic hit_id;
  logic hit_control;
  logic hit_status;
  logic hit_tx_repair;
  logic hit_rx_repair;
  logic hit_timeout;
  logic hit_clk_idle;
  logic hit_compare;
  logic hit_error;
  logic hit_scratch;
  logic hit_counts;
  logic [3:0] counts_index;
  logic hit;

  assign hit_id = addr == 16'h0000;
  assign hit_control = addr == 16'h0004;
  assign hit_status = addr == 16'h0008;
  assign hit_tx_repair = addr == 16'h000C;
  assign hit_rx_repair = addr == 16'h0010;
  assign hit_timeout = addr == 16'h0014;
  assign hit_clk_idle = addr == 16'h0018;
  assign hit_compare = addr == 16'h001C;
  assign hit_error = addr == 16'h0020;
  assign hit_scratch = addr == 16'h0024;
  assign counts_index = addr[5:2];
  assign hit_counts = (addr[15:6] == 10'd1) & (addr[1:0] == 2'd0) & (counts_index <= 4'd8);
  assign hit = hit_id | hit_control | hit_status | hit_tx_repair | hit_rx_repair | hit_timeout | hit_clk_idle | hit_compare | hit_error | hit_scratch | hit_counts;

  // Store the writable registers
  logic [2:0] control_q;
  logic [23:0] timeout_q;
  logic [7:0] clk_idle_q;
  logic [9:0] beats_q;
  logic [7:0] limit_q;
  logic [2:0] error_q;
  logic [31:0] scratch_q;
  logic retrain_q;
  logic store;

  assign store = vld & write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
      timeout_q <= 24'd8_000_000;
      clk_idle_q <= 8'd8;
      beats_q <= 10'd64;
      limit_q <= '0;
      scratch_q <= '0;
      retrain_q <= 1'b0;
    end else begin
      retrain_q <= store & hit_control & wdata[8];
      if (store && hit_control) begin
        control_q <= wdata[2:0];
      end
      if (store && hit_timeout) begin
        timeout_q <= wdata[23:0];
      end
      if (store && hit_clk_idle) begin
        clk_idle_q <= wdata[7:0];
      end
      if (store && hit_compare) begin
        beats_q <= wdata[9:0];
        limit_q <= wdata[23:16];
      end
      if (store && hit_scratch) begin
        scratch_q <= wdata;
      end
    end
  end

  // Collect error events
  // An event in the cycle of a clearing write is kept.
  logic [2:0] events;
  logic [2:0] clear;

  assign events = {sb_link_error, rx_valid_error, rx_overflow};
  assign clear = (store & hit_error) ? wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~clear) | events;
    end
  end

  assign free_run = control_q[0];
  assign force_x16 = control_q[1];
  assign use_rvalid = control_q[2];
  assign retrain = retrain_q;
  assign timeout = timeout_q;
  assign clk_idle = clk_idle_q;
  assign compare_beats = beats_q;
  assign error_limit = limit_q;

  // Select the read value
  logic [31:0] counts_word;
  logic [31:0] read_value;

  always_comb begin
    counts_word = '0;
    for (int i = 0; i < 8; i++) begin
      if (counts_index == 4'(i)) begin
        counts_word = error_counts[32*i+:32];
      end
    end
    if (counts_index == 4'd8) begin
      counts_word[15:0] = error_counts[271:256];
    end
  end

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_control) begin
      read_value[2:0] = control_q;
    end
    if (hit_status) begin
      read_value[9:0] = {rx_width, 1'b0, tx_reversed, tx_width, lt_state};
    end
    if (hit_tx_repair) begin
      read_value[15:0] = {tx_fail_b_vld, 1'b0, tx_fail_b, tx_fail_a_vld, 1'b0, tx_fail_a};
    end
    if (hit_rx_repair) begin
      read_value[15:0] = {rx_fail_b_vld, 1'b0, rx_fail_b, rx_fail_a_vld, 1'b0, rx_fail_a};
    end
    if (hit_timeout) begin
      read_value[23:0] = timeout_q;
    end
    if (hit_clk_idle) begin
      read_value[7:0] = clk_idle_q;
    end
    if (hit_compare) begin
      read_value[23:0] = {limit_q, 6'd0, beats_q};
    end
    if (hit_error) begin
      read_value[2:0] = error_q;
    end
    if (hit_scratch) begin
      read_value = scratch_q;
    end
    if (hit_counts) begin
      read_value = counts_word;
    end
  end

  // Return the result a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
      error <= 1'b0;
    end else begin
      rdata <= (vld & ~write) ? read_value : 32'd0;
      error <= vld & ~hit;
    end
  end

endmodule
