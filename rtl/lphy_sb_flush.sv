// Queue flush handshake

module lphy_sb_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request_q,
  output logic acknowledge_q,
  output logic stop
);

  logic remote_request_sync;
  logic remote_acknowledge_sync;
  logic release_q;

  // Synchronize the far side
  lphy_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(remote_request),
    .q(remote_request_sync)
  );

  lphy_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(remote_acknowledge),
    .q(remote_acknowledge_sync)
  );

  // Request out of reset so that the far side stops at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b1;
      release_q <= 1'b0;
    end else if (request_q) begin
      request_q <= ~remote_acknowledge_sync;
      release_q <= remote_acknowledge_sync;
    end else if (release_q) begin
      release_q <= remote_acknowledge_sync;
    end else begin
      request_q <= flush;
    end
  end

  // Answer a far request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= remote_request_sync;
    end
  end

  // Hold the pointers at zero until both sides are done
  assign stop = request_q | release_q | remote_request_sync | acknowledge_q;

endmodule
