// Sideband message queue

module lphy_sb_fifo
  import lphy_pkg::*;
#(
  parameter bit ONE_HEAD = 1'b0
) (
  input  logic scan_en,

  // Write side
  input  logic wclk,
  input  logic wrst_n,
  input  logic wflush,
  input  logic [2:0] wpush,
  input  logic [SB_ENTRY_BITS-1:0] wentry,
  output logic [2:0] wfull,
  output logic wrunning,
  output logic [2:0][4:0] wreleased,

  // Read side
  input  logic rclk,
  input  logic rrst_n,
  input  logic rflush,
  input  logic [2:0] rready,
  input  logic [2:0] rpop,
  output logic [2:0] rvalid,
  output logic [2:0][SB_ENTRY_BITS-1:0] rentry,
  output logic rrunning
);

  // Ring sizes and places in the RAM
  function automatic int address_bits(input int ring);
    case (ring)
      SB_RING_TRAIN: address_bits = 3;
      SB_RING_COMPLETION: address_bits = 3;
      default: address_bits = 4;
    endcase
  endfunction

  function automatic logic [4:0] base(input int ring);
    case (ring)
      SB_RING_TRAIN: base = 5'd0;
      SB_RING_COMPLETION: base = 5'(SB_TRAIN_CREDITS);
      default: base = 5'(SB_TRAIN_CREDITS + SB_COMPLETION_CREDITS);
    endcase
  endfunction

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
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

  assign wrunning = ~write_stop;
  assign rrunning = ~read_stop;

  // Fetch requests and grants of the rings
  logic [2:0] pending;
  logic [2:0] want;
  logic [2:0] grant;
  logic [2:0] pop;
  logic [2:0][4:0] write_address;
  logic [2:0][4:0] read_address;
  logic [2:0] written;
  logic [SB_ENTRY_BITS-1:0] ram_rdata;

  for (genvar r = 0; r < 3; r++) begin : g_ring
    localparam int BITS = address_bits(r);
    localparam int WIDTH = BITS + 1;

    // Advance the write pointer
    // The next pointer and its Gray code are formed ahead of the push, which
    // arrives late through the router.
    logic [BITS:0] write_bin_q;
    logic [BITS:0] write_gray_q;
    logic [BITS:0] write_plus;
    logic [BITS:0] release_gray_sync;
    logic [BITS:0] released_bin_q;

    assign wfull[r] = write_stop | (write_bin_q == {~released_bin_q[BITS], released_bin_q[BITS-1:0]});
    assign written[r] = wpush[r] & ~wfull[r];
    assign write_plus = write_bin_q + WIDTH'(1);
    assign write_address[r] = base(r) | 5'(write_bin_q[BITS-1:0]);

    always_ff @(posedge wclk) begin
      if (!wrst_n || write_stop) begin
        write_bin_q <= '0;
        write_gray_q <= '0;
      end else if (written[r]) begin
        write_bin_q <= write_plus;
        write_gray_q <= WIDTH'(to_gray(5'(write_plus)));
      end
    end

    // Bring the release pointer over
    logic [BITS:0] release_gray_q;

    lphy_sync #(
      .WIDTH(WIDTH)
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
        released_bin_q <= WIDTH'(from_gray(5'(release_gray_sync)));
      end
    end

    assign wreleased[r] = 5'(released_bin_q);

    // Bring the write pointer over
    logic [BITS:0] write_gray_sync;
    logic [BITS:0] written_bin_q;

    lphy_sync #(
      .WIDTH(WIDTH)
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
        written_bin_q <= WIDTH'(from_gray(5'(write_gray_sync)));
      end
    end

    // Release on pop
    logic [BITS:0] release_bin_q;
    logic [BITS:0] release_plus;

    assign pending[r] = written_bin_q != release_bin_q;
    assign read_address[r] = base(r) | 5'(release_bin_q[BITS-1:0]);
    assign release_plus = release_bin_q + WIDTH'(1);

    always_ff @(posedge rclk) begin
      if (!rrst_n || read_stop) begin
        release_bin_q <= '0;
        release_gray_q <= '0;
      end else if (pop[r]) begin
        release_bin_q <= release_plus;
        release_gray_q <= WIDTH'(to_gray(5'(release_plus)));
      end
    end
  end

  // Fetch into an empty head
  // A fetch is asked only for an empty head, so the entry always loads in the
  // cycle after the read and the RAM output never has to be held.
  if (ONE_HEAD) begin : g_one_head
    // The transmit side needs one message at a time. A ring is fetched only
    // while rready shows a send credit for it, so the head can always be sent
    // and holds up the other rings for at most one message.
    logic fetched_q;
    logic head_valid_q;
    logic [2:0] head_ring_q;

    assign want = {3{~read_stop & ~fetched_q & ~head_valid_q}} & pending & rready;
    assign pop = rpop & head_ring_q & {3{head_valid_q}};

    always_ff @(posedge rclk) begin
      if (!rrst_n) begin
        fetched_q <= 1'b0;
        head_valid_q <= 1'b0;
        head_ring_q <= '0;
      end else begin
        fetched_q <= ~read_stop & (|grant);
        head_valid_q <= ~read_stop & (fetched_q | (head_valid_q & ~(|pop)));
        if (|grant) begin
          head_ring_q <= grant;
        end
      end
    end

    logic head_clk;
    logic [SB_ENTRY_BITS-1:0] head_q;

    lphy_clock_gate u_head_gate (
      .clk(rclk),
      .rst_n(rrst_n),
      .enable(fetched_q),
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

    assign rvalid = head_ring_q & {3{head_valid_q}};
    assign rentry = {3{head_q}};
  end else begin : g_heads
    // The receive side has a head for each ring, because each ring drains to
    // its own destination.
    for (genvar r = 0; r < 3; r++) begin : g_head
      logic fetched_q;
      logic head_valid_q;

      assign want[r] = ~read_stop & ~fetched_q & ~head_valid_q & pending[r];
      assign pop[r] = rpop[r] & head_valid_q;

      always_ff @(posedge rclk) begin
        if (!rrst_n) begin
          fetched_q <= 1'b0;
          head_valid_q <= 1'b0;
        end else begin
          fetched_q <= ~read_stop & grant[r];
          head_valid_q <= ~read_stop & (fetched_q | (head_valid_q & ~pop[r]));
        end
      end

      logic head_clk;
      logic [SB_ENTRY_BITS-1:0] head_q;

      lphy_clock_gate u_head_gate (
        .clk(rclk),
        .rst_n(rrst_n),
        .enable(fetched_q),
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

      assign rvalid[r] = head_valid_q;
      assign rentry[r] = head_q;
    end
  end

  // Read one entry per cycle, training ring first
  logic write;
  logic [4:0] waddr;
  logic read;
  logic [4:0] raddr;

  assign grant[0] = want[0];
  assign grant[1] = want[1] & ~want[0];
  assign grant[2] = want[2] & ~want[1] & ~want[0];
  assign read = |want;
  assign raddr = grant[0] ? read_address[0] : (grant[1] ? read_address[1] : read_address[2]);

  // Write the ring that the router selects, at most one per cycle
  assign write = |written;
  assign waddr = written[0] ? write_address[0] : (written[1] ? write_address[1] : write_address[2]);

  // Store entries in three macros
  for (genvar m = 0; m < 3; m++) begin : g_ram
    lphy_ram_32x46 u_ram (
      .wclk(wclk),
      .we(write),
      .waddr(waddr),
      .wdata(wentry[46*m+45:46*m]),
      .rclk(rclk),
      .re(read),
      .raddr(raddr),
      .rdata(ram_rdata[46*m+45:46*m])
    );
  end

endmodule
