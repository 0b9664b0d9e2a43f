// One die of the sideband testbench

module sb_side #(
  parameter int CORE_HALF_PS = 500
) (
  input  logic clk_sb,
  input  logic rst_sb_pin,
  input  logic rst_core_pin,
  output logic sb_tx_data,
  output logic sb_tx_valid,
  input  logic sb_rx_data,
  input  logic sb_rx_valid
);

  import lphy_pkg::*;

  // Run the core clock
  logic clk_core = 1'b0;

  always #(CORE_HALF_PS) clk_core = ~clk_core;

  // Synchronize the resets
  logic core_rst_n;
  logic sb_rst_n;

  lphy_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_pin),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  lphy_reset_sync u_sb_reset (
    .clk(clk_sb),
    .rst_in_n(rst_sb_pin),
    .test_mode(1'b0),
    .rst_out_n(sb_rst_n)
  );

  // Unit under test
  logic [31:0] lp_cfg = '0;
  logic lp_cfg_vld = 1'b0;
  logic lp_cfg_crd = 1'b0;
  logic [31:0] pl_cfg;
  logic pl_cfg_vld;
  logic pl_cfg_crd;
  logic pl_cfg_rdy;
  logic sbinit_start;
  logic sbinit_done;
  logic train_out_vld = 1'b0;
  logic train_out_rdy;
  logic [127:0] train_out = '0;
  logic train_in_vld;
  logic [127:0] train_in;
  logic reg_vld;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic link_error;

  lphy_sideband u_sideband (
    .clk_sb(clk_sb),
    .sb_rst_n(sb_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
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
    .train_out_vld(train_out_vld),
    .train_out_rdy(train_out_rdy),
    .train_out(train_out),
    .train_in_vld(train_in_vld),
    .train_in(train_in),
    .reg_vld(reg_vld),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .link_error(link_error)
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
    .timeout(),
    .clk_idle(),
    .free_run(),
    .compare_beats(),
    .error_limit(),
    .force_x16(),
    .use_rvalid(),
    .retrain(),
    .lt_state(4'd7),
    .tx_width(2'd1),
    .tx_reversed(1'b1),
    .tx_fail_a(6'd5),
    .tx_fail_a_vld(1'b1),
    .tx_fail_b(6'd0),
    .tx_fail_b_vld(1'b0),
    .rx_width(2'd2),
    .rx_fail_a(6'd0),
    .rx_fail_a_vld(1'b0),
    .rx_fail_b(6'd30),
    .rx_fail_b_vld(1'b1),
    .rx_overflow(1'b0),
    .rx_valid_error(1'b0),
    .sb_link_error(link_error),
    .error_counts('0)
  );

  // Training stand-in: RESET and SBINIT as the training state machine runs them
  int phase = 0;
  int link_ups = 0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sbinit_start <= 1'b1;
      phase <= 0;
    end else begin
      case (phase)
        0: begin
          sbinit_start <= 1'b1;
          if (!sbinit_done) begin
            phase <= 1;
          end
        end
        1: begin
          if (sbinit_done) begin
            sbinit_start <= 1'b0;
            link_ups <= link_ups + 1;
            phase <= 2;
          end
        end
        default: begin
          if (!sbinit_done) begin
            phase <= 0;
          end
        end
      endcase
    end
  end

  function automatic logic up();
    return phase == 2;
  endfunction

  // Record messages to training
  logic [127:0] train_seen [$];

  always @(negedge clk_core) begin
    if (train_in_vld) begin
      train_seen.push_back(train_in);
    end
  end

  // Record link errors
  int link_errors = 0;

  always @(negedge clk_core) begin
    if (link_error) begin
      link_errors = link_errors + 1;
    end
  end

  // Adapter receive side: assemble pl_cfg words, return a credit per message
  logic [127:0] cfg_seen [$];
  logic [31:0] words [4];
  int word_count = 0;
  int expected_words = 2;
  bit hold = 1'b0;
  int owed = 4;

  always @(negedge clk_core) begin
    if (!pl_cfg_rdy) begin
      word_count = 0;
      owed = 4;
    end else begin
      if (pl_cfg_vld) begin
        words[word_count] = pl_cfg;
        if (word_count == 1) begin
          expected_words = pl_cfg[SB_DP_BIT-32] ? (pl_cfg[SB_DL_BIT-32] ? 4 : 3) : 2;
        end
        word_count = word_count + 1;
        if (word_count == expected_words) begin
          cfg_seen.push_back({(expected_words == 4) ? words[3] : 32'd0, (expected_words >= 3) ? words[2] : 32'd0, words[1], words[0]});
          word_count = 0;
          owed = owed + 1;
        end
      end
      lp_cfg_crd = !hold && owed != 0;
      if (!hold && owed != 0) begin
        owed = owed - 1;
      end
    end
  end

  // Adapter send side: count pl_cfg_crd and send words
  int credits_given = 0;
  int credits_used = 0;
  int crd_pulses = 0;
  bit gaps = 1'b0;

  always @(negedge clk_core) begin
    if (!pl_cfg_rdy) begin
      credits_given = 0;
      credits_used = 0;
    end else if (pl_cfg_crd) begin
      credits_given = credits_given + 1;
      crd_pulses = crd_pulses + 1;
    end
  end

  // Drive on the falling edge so that the rising edge sees stable inputs
  task automatic send_cfg(input logic [63:0] header, input logic [63:0] data);
    int length;
    length = header[SB_DP_BIT] ? (header[SB_DL_BIT] ? 4 : 3) : 2;
    @(negedge clk_core);
    while (credits_given == credits_used) begin
      @(negedge clk_core);
    end
    credits_used = credits_used + 1;
    for (int w = 0; w < length; w++) begin
      lp_cfg = (w == 0) ? header[31:0] : (w == 1) ? header[63:32] : (w == 2) ? data[31:0] : data[63:32];
      lp_cfg_vld = 1'b1;
      @(negedge clk_core);
      // Leave a gap after the first word when asked
      if (w == 0 && gaps) begin
        lp_cfg_vld = 1'b0;
        @(negedge clk_core);
      end
    end
    lp_cfg_vld = 1'b0;
  endtask

  task automatic send_train(input logic [63:0] header, input logic [63:0] data);
    @(negedge clk_core);
    train_out = {data, header};
    train_out_vld = 1'b1;
    while (!train_out_rdy) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    train_out_vld = 1'b0;
  endtask

endmodule
