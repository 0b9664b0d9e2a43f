// Sideband message queue

module lphy_sb_fifo
  import lphy_pkg::*;
(
  input  logic scan_en,

  // Write side
  input  logic wclk,
  input  logic wrst_n,
  input  logic wflush,
  input  logic wpush,
  input  logic [SB_ENTRY_BITS-1:0] wentry,
  output logic wfull,
  output logic wrunning,
  output logic [5:0] wreleased,

  // Read side
  input  logic rclk,
  input  logic rrst_n,
  input  logic rflush,
  input  logic rpop,
  output logic rvalid,
  output logic [SB_ENTRY_BITS-1:0] rentry,
  output logic rrunning
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    from_gray = value;
  endfunction

  // Run the flush handshake on each side
  logic write_request_q;
  logic write_acknowledge_q;
  logic write_stop;
  logic read_request_q;
  logic read_acknowledge_q;
  logic read_stop;

  lphy_sb_flush u_write_flush (
    .clk(wclk),
    .rst_n(wrst_n),
    .flush(wflush),
    .remote_request(read_request_q),
    .remote_acknowledge(read_acknowledge_q),
    .request_q(write_request_q),
    .acknowledge_q(write_acknowledge_q),
    .stop(write_stop)
  );

  lphy_sb_flush u_read_flush (
    .clk(rclk),
    .rst_n(rrst_n),
    .flush(rflush),
    .remote_request(write_request_q),
    .remote_acknowledge(write_acknowledge_q),
    .request_q(read_request_q),
    .acknowledge_q(read_acknowledge_q),
    .stop(read_stop)
  );

  // Advance the write pointer
  logic [5:0] write_bin_q;
  logic [5:0] write_gray_q;
  logic [5:0] write_next;
  logic [5:0] release_gray_q;
  logic [5:0] release_gray_sync;
  logic [5:0] released_bin_q;
  logic write;

  assign wfull = write_stop | (write_bin_q == {~released_bin_q[5], released_bin_q[4:0]});
  assign write = wpush & ~wfull;
  assign write_next = write_stop ? 6'd0 : write_bin_q + {5'd0, write};

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_bin_q <= write_next;
      write_gray_q <= to_gray(write_next);
    end
  end

  // Bring the release pointer over
  lphy_sync #(
    .WIDTH(6)
  ) u_released_sync (
    .clk(wclk),
    .rst_n(wrst_n),
    .d(release_gray_q),
    .q(release_gray_sync)
  );

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      released_bin_q <= '0;
    end else begin
      released_bin_q <= from_gray(release_gray_sync);
    end
  end

  assign wrunning = ~write_stop;
  assign wreleased = released_bin_q;

  // Bring the write pointer over
  logic [5:0] write_gray_sync;
  logic [5:0] written_bin_q;

  lphy_sync #(
    .WIDTH(6)
  ) u_write_sync (
    .clk(rclk),
    .rst_n(rrst_n),
    .d(write_gray_q),
    .q(write_gray_sync)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      written_bin_q <= '0;
    end else begin
      written_bin_q <= from_gray(write_gray_sync);
    end
  end

  // Read the RAM into the head register
  // The macro output holds one entry between the read and the head load, so a
  // read is issued only while that stage is empty.
  logic [5:0] issue_bin_q;
  logic [5:0] release_bin_q;
  logic [5:0] release_next;
  logic fetched_q;
  logic head_valid_q;
  logic issue;
  logic load;
  logic pop;

  assign issue = ~read_stop & ~fetched_q & (issue_bin_q != written_bin_q);
  assign load = fetched_q & (~head_valid_q | rpop);
  assign pop = rpop & head_valid_q;
  assign release_next = read_stop ? 6'd0 : release_bin_q + {5'd0, pop};

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      issue_bin_q <= '0;
      fetched_q <= 1'b0;
      head_valid_q <= 1'b0;
      release_bin_q <= '0;
      release_gray_q <= '0;
    end else begin
      issue_bin_q <= read_stop ? 6'd0 : issue_bin_q + {5'd0, issue};
      fetched_q <= ~read_stop & (issue | (fetched_q & ~load));
      head_valid_q <= ~read_stop & (load | (head_valid_q & ~pop));
      release_bin_q <= release_next;
      release_gray_q <= to_gray(release_next);
    end
  end

  assign rvalid = head_valid_q;
  assign rrunning = ~read_stop;

  // Store entries in three macros
  logic [SB_ENTRY_BITS-1:0] ram_rdata;

  for (genvar m = 0; m < 3; m++) begin : g_ram
    lphy_ram_32x46 u_ram (
      .wclk(wclk),
      .we(write),
      .waddr(write_bin_q[4:0]),
      .wdata(wentry[46*m+45:46*m]),
      .rclk(rclk),
      .re(issue),
      .raddr(issue_bin_q[4:0]),
      .rdata(ram_rdata[46*m+45:46*m])
    );
  end

  // Load the head register
  logic head_clk;
  logic [SB_ENTRY_BITS-1:0] head_q;

  lphy_clock_gate u_head_gate (
    .clk(rclk),
    .rst_n(rrst_n),
    .enable(load),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rrst_n) begin
      head_q <= '0;
    end else begin
      head_q <= ram_rdata;
    end
  end

  assign rentry = head_q;

endmodule
