// Reset edge testbench

`timescale 1ns / 1ps

module tb_resets;

  localparam logic [1:0] MODE_DATA = 2'd1;

  reg clk_core = 0;
  reg clk_rx = 0;
  reg clk_sb = 0;
  reg rst_core_n = 0;
  reg rst_rx_n = 0;
  reg rst_sb_n = 0;

  reg lp_irdy = 0;
  reg lp_valid = 0;
  reg [511:0] lp_data = 0;
  reg [31:0] lp_cfg = 0;
  reg lp_cfg_vld = 0;
  reg lp_cfg_crd = 0;

  wire pl_trdy;
  wire pl_valid;
  wire [511:0] pl_data;
  wire [3:0] pl_state_sts;
  wire pl_inband_pres;
  wire pl_error;
  wire pl_cerror;
  wire pl_nferror;
  wire pl_trainerror;
  wire pl_phyinrecenter;
  wire pl_stallreq;
  wire [2:0] pl_speedmode;
  wire [2:0] pl_lnk_cfg;
  wire pl_clk_req;
  wire pl_wake_ack;
  wire [31:0] pl_cfg;
  wire pl_cfg_vld;
  wire pl_cfg_crd;
  wire pl_cfg_rdy;
  wire [543:0] tx_data;
  wire [15:0] tx_valid;
  wire [15:0] tx_rvalid;
  wire [15:0] tx_track;
  wire tx_clk_en;
  wire [33:0] tx_lane_en;
  wire sb_tx_data;
  wire sb_tx_valid;
  wire [15:0] scan_out;

  always #0.5 clk_core = !clk_core;
  always #2.5 clk_sb = !clk_sb;

  // Run the receive clock at a phase of its own
  // Clearing rx_clock_run stops clk_rx low, as when the partner stops
  // forwarding it, and setting it again resumes the same phase.
  reg rx_clock_run = 1;

  initial begin
    #0.37;
    forever #0.5 clk_rx = rx_clock_run ? !clk_rx : 1'b0;
  end

  lphy_top dut (
    .clk_core(clk_core),
    .clk_rx(clk_rx),
    .clk_sb(clk_sb),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .rst_sb_n(rst_sb_n),
    .lp_irdy(lp_irdy),
    .lp_valid(lp_valid),
    .lp_data(lp_data),
    .pl_trdy(pl_trdy),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .lp_state_req(4'b0),
    .pl_state_sts(pl_state_sts),
    .lp_linkerror(1'b0),
    .pl_inband_pres(pl_inband_pres),
    .pl_error(pl_error),
    .pl_cerror(pl_cerror),
    .pl_nferror(pl_nferror),
    .pl_trainerror(pl_trainerror),
    .pl_phyinrecenter(pl_phyinrecenter),
    .pl_stallreq(pl_stallreq),
    .lp_stallack(1'b0),
    .pl_speedmode(pl_speedmode),
    .pl_lnk_cfg(pl_lnk_cfg),
    .pl_clk_req(pl_clk_req),
    .lp_clk_ack(1'b0),
    .lp_wake_req(1'b0),
    .pl_wake_ack(pl_wake_ack),
    .lp_cfg(lp_cfg),
    .lp_cfg_vld(lp_cfg_vld),
    .lp_cfg_crd(lp_cfg_crd),
    .pl_cfg(pl_cfg),
    .pl_cfg_vld(pl_cfg_vld),
    .pl_cfg_crd(pl_cfg_crd),
    .pl_cfg_rdy(pl_cfg_rdy),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_rvalid(tx_rvalid),
    .tx_track(tx_track),
    .tx_clk_en(tx_clk_en),
    .tx_lane_en(tx_lane_en),
    .rx_data(544'b0),
    .rx_valid(16'b0),
    .rx_rvalid(16'b0),
    .sb_tx_data(sb_tx_data),
    .sb_tx_valid(sb_tx_valid),
    .sb_rx_data(1'b0),
    .sb_rx_valid(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer changes = 0;

  task fail(input [8*96-1:0] text);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("[resets] FAIL at %0.3f ns: %0s", $realtime, text);
    end
  endtask

  // Record the last rising edge of each clock
  realtime core_edge = -1.0;
  realtime rx_edge = -1.0;
  realtime sb_edge = -1.0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_rx) rx_edge = $realtime;
  always @(posedge clk_sb) sb_edge = $realtime;

  // Check that a watched signal changes only at an edge of its clock
  reg watching = 0;

  task check_edge(input [8*24-1:0] name, input realtime last_edge);
    begin
      if (watching) begin
        changes = changes + 1;
        if ($realtime != last_edge) begin
          fail({name, " changed between clock edges"});
        end
      end
    end
  endtask

  wire [255:0] core_control = {pl_trdy, pl_valid, pl_state_sts, pl_inband_pres, pl_error, pl_cerror, pl_nferror,
                               pl_trainerror, pl_phyinrecenter, pl_stallreq, pl_speedmode, pl_lnk_cfg, pl_clk_req,
                               pl_wake_ack, pl_cfg_vld, pl_cfg_rdy, tx_valid, tx_rvalid, tx_track, tx_clk_en, tx_lane_en};

  always @(pl_trdy) check_edge("pl_trdy", core_edge);
  always @(pl_cfg_crd) check_edge("pl_cfg_crd", core_edge);
  always @(core_control) check_edge("RDI or lane control", core_edge);
  always @(pl_data or pl_cfg) check_edge("pl_data or pl_cfg", core_edge);
  always @(tx_data) check_edge("tx_data", core_edge);
  always @(sb_tx_data or sb_tx_valid) check_edge("sb_tx_data or sb_tx_valid", sb_edge);

  // The synchronized resets drive clock gate enables and synchronous resets
  always @(dut.core_rst_n) check_edge("core domain reset", core_edge);
  always @(dut.rx_rst_n) check_edge("receive domain reset", rx_edge);
  always @(dut.sb_rst_n) check_edge("sideband domain reset", sb_edge);

  // Present a new beat at every edge while traffic runs
  reg traffic = 0;
  integer beats = 0;

  always @(posedge clk_core) begin
    if (lp_valid && lp_irdy && pl_trdy) beats = beats + 1;
    lp_valid <= traffic;
    lp_irdy <= traffic;
    lp_data <= {16{$random}};
  end

  // Count edges until pl_trdy or pl_cfg_rdy is 0
  task edges_until(input integer limit, input integer which, output integer count);
    begin
      count = 0;
      #0.001;
      while (count <= limit && ((which == 0 && pl_trdy !== 1'b0) || (which == 1 && pl_cfg_rdy !== 1'b0))) begin
        @(posedge clk_core);
        #0.001;
        count = count + 1;
      end
    end
  endtask

  // Configuration adapter model
  // Without +ignore_ready it follows pl_cfg_rdy: while it is 0 the adapter
  // drops its partial messages and every credit, and returns its buffer slots
  // as credits once it is 1 again. With noise set it sends garbage words and
  // credits until it sees pl_cfg_rdy at 0, which the PHY must forget.
  localparam logic [7:0] CODE_CFG_RD = 8'h40;
  localparam logic [7:0] CODE_CFG_WR = 8'h41;
  localparam logic [7:0] CODE_CFG_CPL = 8'h42;
  localparam logic [15:0] SCRATCH = 16'h0024;

  reg adapter_run = 0;
  reg obey_ready = 1;
  reg noise = 0;
  reg withhold = 0;
  reg hold = 0;
  integer pause_at = 0;
  integer buffer_slots = 2;
  integer lp_credits = 0;
  integer phy_credits = 0;
  integer to_return = 2;
  integer ready_age = 0;
  integer cut_messages = 0;
  integer cut_received = 0;

  reg [63:0] queue_header [0:15];
  reg [63:0] queue_data [0:15];
  integer queue_head = 0;
  integer queue_tail = 0;
  reg sending = 0;
  integer word = 0;
  integer length = 0;

  reg [31:0] in_words [0:3];
  integer in_index = 0;
  integer in_length = 0;

  reg [7:0] done_code [0:63];
  reg [7:0] done_tag [0:63];
  reg [31:0] done_info [0:63];
  reg [31:0] done_data [0:63];
  integer done_count = 0;

  function integer words_of(input [63:0] header);
    words_of = header[38] ? (header[39] ? 4 : 3) : 2;
  endfunction

  function [31:0] word_of(input [63:0] header, input [63:0] data, input integer index);
    case (index)
      0: word_of = header[31:0];
      1: word_of = header[63:32];
      2: word_of = data[31:0];
      default: word_of = data[63:32];
    endcase
  endfunction

  reg ready_seen;

  always @(posedge clk_core) begin : adapter
    ready_seen = obey_ready ? (pl_cfg_rdy === 1'b1) : 1'b1;
    if (!adapter_run) begin
      lp_cfg_vld <= 1'b0;
      lp_cfg_crd <= 1'b0;
    end else if (!ready_seen) begin
      if (pl_cfg_vld !== 1'b0) fail("pl_cfg_vld is not 0 while pl_cfg_rdy is 0");
      if (pl_cfg_crd !== 1'b0) fail("pl_cfg_crd is not 0 while pl_cfg_rdy is 0");
      // Drop partial messages and credits
      if (sending) begin
        cut_messages = cut_messages + 1;
        queue_head = queue_head + 1;
      end
      if (in_index != 0) cut_received = cut_received + 1;
      sending = 0;
      lp_credits = 0;
      phy_credits = 0;
      in_index = 0;
      to_return = buffer_slots;
      ready_age = 0;
      lp_cfg_vld <= 1'b0;
      lp_cfg_crd <= 1'b0;
      lp_cfg <= 32'd0;
    end else if (noise) begin
      lp_cfg_vld <= 1'b1;
      lp_cfg_crd <= 1'b1;
      lp_cfg <= $random;
    end else begin
      ready_age = ready_age + 1;

      // Count credits for lp_cfg
      if (pl_cfg_crd === 1'b1) begin
        lp_credits = lp_credits + 1;
        if (lp_credits > 4) fail("adapter holds more than four lp_cfg credits");
      end else if (obey_ready && ready_age <= 4) begin
        fail("pl_cfg_crd missing in the first four cycles of pl_cfg_rdy");
      end

      // Take words from pl_cfg
      if (pl_cfg_vld === 1'b1) begin
        if (in_index == 0) begin
          if (phy_credits == 0) fail("pl_cfg message started without a credit");
          else phy_credits = phy_credits - 1;
        end
        in_words[in_index] = pl_cfg;
        if (in_index == 1) in_length = pl_cfg[6] ? (pl_cfg[7] ? 4 : 3) : 2;
        in_index = in_index + 1;
        if (in_index >= 2 && in_index == in_length) begin
          done_code[done_count] = in_words[0][7:0];
          done_info[done_count] = in_words[0];
          done_tag[done_count] = in_words[1][15:8];
          done_data[done_count] = in_length > 2 ? in_words[2] : 32'd0;
          done_count = done_count + 1;
          to_return = to_return + 1;
          in_index = 0;
        end
      end else if (in_index != 0) begin
        fail("pl_cfg message with a gap");
        in_index = 0;
      end

      // Return credits for pl_cfg
      if (to_return > 0 && !withhold) begin
        lp_cfg_crd <= 1'b1;
        to_return = to_return - 1;
        phy_credits = phy_credits + 1;
      end else begin
        lp_cfg_crd <= 1'b0;
      end

      // Send the words of the oldest message
      if (!sending && queue_head != queue_tail && lp_credits > 0) begin
        sending = 1;
        word = 0;
        length = words_of(queue_header[queue_head % 16]);
        lp_credits = lp_credits - 1;
      end
      if (sending && !(hold && word == pause_at)) begin
        lp_cfg <= word_of(queue_header[queue_head % 16], queue_data[queue_head % 16], word);
        lp_cfg_vld <= 1'b1;
        word = word + 1;
        if (word == length) begin
          sending = 0;
          queue_head = queue_head + 1;
        end
      end else begin
        lp_cfg_vld <= 1'b0;
        lp_cfg <= 32'd0;
      end
    end
  end

  // Queue a local register access
  task queue_access(input write, input wide, input [7:0] tag, input [63:0] value);
    begin
      queue_header[queue_tail % 16] = {7'd0, 1'b0, 8'd0, tag, wide, write, 6'd0, SCRATCH, 8'd0,
                                       write ? CODE_CFG_WR : CODE_CFG_RD};
      queue_data[queue_tail % 16] = value;
      queue_tail = queue_tail + 1;
    end
  endtask

  // Wait for the completion of a tag and check it
  task expect_completion(input [7:0] tag, input integer limit, input check_data, input [31:0] value);
    integer index;
    integer waited;
    reg found;
    begin
      found = 0;
      waited = 0;
      while (!found && waited < limit) begin
        for (index = 0; index < done_count; index = index + 1) begin
          if (done_tag[index] == tag && !found) begin
            found = 1;
            if (done_code[index] != CODE_CFG_CPL) fail("completion with the wrong code");
            if (done_info[index][16]) fail("completion reports an unsupported address");
            if (check_data && done_data[index] != value) begin
              $display("[resets] tag %0d read %h, expected %h", tag, done_data[index], value);
              fail("read completion with the wrong data");
            end
          end
        end
        if (!found) begin
          @(posedge clk_core);
          waited = waited + 1;
        end
      end
      if (!found) begin
        $display("[resets] no completion for tag %0d in %0d cycles", tag, limit);
        fail("completion missing");
      end else begin
        $display("[resets] completion for tag %0d after %0d cycles", tag, waited);
      end
    end
  endtask

  // Check that a tag never completed
  task expect_no_completion(input [7:0] tag);
    integer index;
    begin
      for (index = 0; index < done_count; index = index + 1) begin
        if (done_tag[index] == tag) fail("a completion cut by the reset was taken");
      end
    end
  endtask

  // Wait until the adapter may talk to the PHY again
  task wait_ready;
    begin
      if (obey_ready) begin
        wait (pl_cfg_rdy === 1'b1);
      end else begin
        repeat (10) @(posedge clk_core);
      end
      @(posedge clk_core);
    end
  endtask

  // Pulse rst_core_n for a number of cycles, falling and rising between edges
  task pulse_core_reset(input integer cycles, input realtime offset);
    begin
      #offset rst_core_n = 0;
      repeat (cycles) @(posedge clk_core);
      #0.3 rst_core_n = 1;
    end
  endtask

  integer count;

  // Power up with every reset low
  task power_up;
    begin
      $display("[resets] power-up with every reset low");
      #20.0 adapter_run = 1;
      #0.3 rst_sb_n = 1;
      #0.2 rst_core_n = 1;
      #0.1 rst_rx_n = 1;
    end
  endtask

  // Outputs change only at edges, for a reset of each domain
  task test_edges;
    begin
      #60;

      // Let the transmit path take beats without training
      $display("[resets] forcing data mode so that pl_trdy is 1");
      force dut.u_tx.accept = 1'b1;
      force dut.u_tx.mode = MODE_DATA;
      traffic = 1;
      repeat (20) @(posedge clk_core);
      watching = 1;

      // Core reset 10 ps before an edge with pl_trdy at 1
      $display("[resets] rst_core_n falls 10 ps before an edge with pl_trdy at 1");
      #0.99;
      if (pl_trdy !== 1'b1) fail("pl_trdy is not 1 when rst_core_n falls");
      rst_core_n = 0;
      edges_until(4, 0, count);
      $display("[resets] pl_trdy is 0 after %0d edges", count);
      if (count > 2) fail("pl_trdy still 1 after the second edge");
      repeat (3) @(posedge clk_core);
      #0.99 rst_core_n = 1;

      // Core reset 10 ps before an edge with pl_cfg_crd at 1
      $display("[resets] rst_core_n falls 10 ps before an edge with pl_cfg_crd at 1");
      @(posedge pl_cfg_crd);
      #0.99;
      if (pl_cfg_crd !== 1'b1) fail("pl_cfg_crd is not 1 when rst_core_n falls");
      rst_core_n = 0;
      edges_until(4, 1, count);
      $display("[resets] pl_cfg_rdy is 0 after %0d edges", count);
      if (count > 3) fail("pl_cfg_rdy still 1 after the third edge");
      repeat (4) @(posedge clk_core);
      #0.99 rst_core_n = 1;
      repeat (20) @(posedge clk_core);

      // Receive reset 10 ps before a clk_rx edge
      $display("[resets] rst_rx_n falls 10 ps before a clk_rx edge");
      @(posedge clk_rx);
      #0.99 rst_rx_n = 0;
      repeat (4) @(posedge clk_rx);
      #0.99 rst_rx_n = 1;
      repeat (20) @(posedge clk_rx);

      // Sideband reset 10 ps before a clk_sb edge while a packet is sent
      $display("[resets] rst_sb_n falls 10 ps before a clk_sb edge with sb_tx_valid at 1");
      fork : wait_packet
        @(posedge sb_tx_valid) disable wait_packet;
        #3000 disable wait_packet;
      join
      if (sb_tx_valid !== 1'b1) fail("no sideband packet started");
      repeat (3) @(posedge clk_sb);
      #4.99 rst_sb_n = 0;
      repeat (4) @(posedge clk_sb);
      #4.99 rst_sb_n = 1;
      repeat (20) @(posedge clk_sb);
      $display("[resets] %0d changes checked, %0d beats taken", changes, beats);
      if (changes == 0) fail("no output changed");
    end
  endtask

  // Configuration interface across core resets
  task test_cfg;
    begin
      if ($test$plusargs("ignore_ready")) begin
        $display("[resets] the adapter ignores pl_cfg_rdy");
        obey_ready = 0;
      end
      wait_ready;

      // Access in the first cycle with a credit
      $display("[resets] write and read SCRATCH after power-up");
      queue_access(1, 0, 8'd1, 64'h12345678);
      queue_access(0, 0, 8'd2, 64'd0);
      expect_completion(8'd1, 100, 0, 0);
      expect_completion(8'd2, 100, 1, 32'h12345678);

      // Core reset after two of four words
      $display("[resets] rst_core_n pulses after two of the four words of a write");
      pause_at = 2;
      hold = 1;
      queue_access(1, 1, 8'd3, 64'h00000000_AAAA5555);
      wait (sending && word == 2);
      @(posedge clk_core);
      fork
        pulse_core_reset(4, 0.3);
        begin
          repeat (2) @(posedge clk_core);
          #0.1 hold = 0;
        end
      join
      wait_ready;
      queue_access(0, 0, 8'd4, 64'd0);
      expect_completion(8'd4, 100, 1, 32'd0);
      queue_access(1, 0, 8'd5, 64'hCAFEF00D);
      queue_access(0, 0, 8'd6, 64'd0);
      expect_completion(8'd6, 100, 1, 32'hCAFEF00D);

      // Core reset while a completion is on pl_cfg
      $display("[resets] rst_core_n falls while a completion is on pl_cfg");
      queue_access(0, 0, 8'd7, 64'd0);
      @(posedge dut.u_sideband.u_cfg_tx.start);
      pulse_core_reset(4, 0.3);
      wait_ready;
      queue_access(0, 0, 8'd8, 64'd0);
      expect_completion(8'd8, 100, 1, 32'd0);
      expect_no_completion(8'd7);

      // Garbage words and credits up to the fall of pl_cfg_rdy are forgotten
      if (!obey_ready) disable test_cfg;
      $display("[resets] garbage words and lp_cfg_crd until pl_cfg_rdy falls, then one credit");
      buffer_slots = 1;
      @(posedge clk_core);
      #0.3 noise = 1;
      pulse_core_reset(6, 0.0);
      wait (pl_cfg_rdy === 1'b0);
      @(posedge clk_core);
      noise = 0;
      wait_ready;
      wait (phy_credits == 1);
      withhold = 1;
      queue_access(1, 0, 8'd9, 64'h0F0F0F0F);
      queue_access(0, 0, 8'd10, 64'd0);
      expect_completion(8'd9, 100, 0, 0);
      repeat (60) @(posedge clk_core);
      expect_no_completion(8'd10);
      withhold = 0;
      expect_completion(8'd10, 100, 1, 32'h0F0F0F0F);
      $display("[resets] %0d completions, %0d messages cut on lp_cfg, %0d on pl_cfg", done_count, cut_messages,
               cut_received);
      if (cut_messages == 0 || cut_received == 0) fail("the resets cut no message");
    end
  endtask

  // Receive reset pulse while clk_rx is stopped
  // The Hornero-LPHY interface specification, section Clocks and resets, says
  // that no domain is seen out of reset before its registers are. After a pulse
  // on rst_rx_n while clk_rx is stopped, the status that the other domains read
  // must therefore stay in reset at every edge until the synchronized reset has
  // asserted and released again, and it releases one edge after that.
  task test_stopped_clock;
    realtime stop_edge;
    integer edge_count;
    reg asserted;
    reg released;
    reg status_due;
    begin
      // Let the receive domain leave reset
      wait (dut.rx_rst_n === 1'b1 && dut.rx_rst_async_n === 1'b1);
      repeat (5) @(posedge clk_rx);
      #0.1;
      $display("[resets] before the pulse: synchronized reset %b, status %b", dut.rx_rst_n, dut.rx_rst_async_n);
      if (dut.rx_rst_n !== 1'b1 || dut.rx_rst_async_n !== 1'b1) begin
        fail("receive domain not out of reset before the pulse");
      end

      // Stop clk_rx
      $display("[resets] stopping clk_rx");
      rx_clock_run = 0;
      #3.0;
      stop_edge = rx_edge;

      // Pulse rst_rx_n with the clock stopped
      $display("[resets] rst_rx_n low for 4 ns with clk_rx stopped");
      rst_rx_n = 0;
      #0.1;
      $display("[resets] pin low: synchronized reset %b, status %b", dut.rx_rst_n, dut.rx_rst_async_n);
      if (dut.rx_rst_async_n !== 1'b0) fail("status not in reset while rst_rx_n is low");
      #3.9 rst_rx_n = 1;
      #3.0;
      $display("[resets] pin high again: synchronized reset %b, status %b", dut.rx_rst_n, dut.rx_rst_async_n);
      if (dut.rx_rst_async_n !== 1'b0) fail("status released while clk_rx is stopped");
      if (rx_edge != stop_edge) fail("clk_rx did not stop");

      // Restart clk_rx and check the status at every edge
      $display("[resets] restarting clk_rx");
      rx_clock_run = 1;
      asserted = 0;
      released = 0;
      status_due = 0;
      for (edge_count = 1; edge_count <= 10; edge_count = edge_count + 1) begin
        @(posedge clk_rx);
        #0.1;
        $display("[resets] clk_rx edge %0d: synchronized reset %b, status %b", edge_count, dut.rx_rst_n,
                 dut.rx_rst_async_n);
        if (dut.rx_rst_async_n !== 1'b0 && !released) begin
          if (!asserted && dut.rx_rst_n === 1'b1) begin
            $display("[resets] status released at edge %0d, before the synchronized reset asserted", edge_count);
          end else if (dut.rx_rst_n !== 1'b1) begin
            $display("[resets] status released at edge %0d, while the synchronized reset holds the domain",
                     edge_count);
          end else begin
            $display("[resets] status released at edge %0d, with the synchronized reset", edge_count);
          end
          fail("status released before the synchronized reset asserted and released");
        end
        if (status_due && dut.rx_rst_async_n !== 1'b1) begin
          fail("status not released one edge after the synchronized reset");
        end
        status_due = 0;
        if (dut.rx_rst_n === 1'b0) asserted = 1;
        if (asserted && !released && dut.rx_rst_n === 1'b1) begin
          released = 1;
          status_due = 1;
        end
      end
      if (status_due) fail("the synchronized reset released too late to check the status");
      if (!asserted) fail("the synchronized reset did not assert after the pulse");
      if (!released) fail("the synchronized reset did not release after the pulse");
    end
  endtask

  // Stop a run that hangs
  initial begin
    #20000;
    fail("the test did not finish in 20 us");
    $display("[resets] FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    power_up;
    if ($test$plusargs("cfg")) begin
      test_cfg;
    end else if ($test$plusargs("stopped_clock")) begin
      test_stopped_clock;
    end else begin
      test_edges;
    end
    if (errors == 0) $display("[resets] PASS");
    else $display("[resets] FAIL, %0d errors", errors);
    $finish;
  end

endmodule
