// Lane buffer pointer crossing

module lphy_rx_crossing (
  input  logic clk_core,
  input  logic rst_n,
  input  logic rx_rst_n,
  input  logic restart,
  input  logic checking,
  input  logic flush_ack,
  input  logic [4:0] write_group,
  input  logic overflow_toggle,
  input  logic pattern_toggle,
  input  logic tag_error,
  output logic flush_request,
  output logic ready,
  output logic reset_seen,
  output logic [4:0] write_group_core,
  output logic overflow,
  output logic valid_error
);

  logic rx_alive;
  logic rx_alive_q;
  logic closed;
  logic ack_seen;
  logic [1:0] ack_wait;
  logic [1:0] event_seen;
  logic [1:0] event_last;
  logic listen;

  // Synchronize the receive reset itself, because a clk_rx flop has no
  // defined value while clk_rx is stopped
  lphy_sync #(
    .WIDTH(1)
  ) u_alive_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(rx_rst_n),
    .q(rx_alive)
  );

  // Synchronize handshake, pointer and events
  lphy_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(flush_ack),
    .q(ack_seen)
  );

  lphy_sync #(
    .WIDTH(5)
  ) u_write_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(write_group),
    .q(write_group_core)
  );

  lphy_sync #(
    .WIDTH(2)
  ) u_event_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d({overflow_toggle, pattern_toggle}),
    .q(event_seen)
  );

  // Close the buffer on a reset of either domain and open it on a restart from
  // training. Nothing on the lanes marks a flit, so the partner's words must not
  // be written until training restarts the buffer at a point where the partner is
  // idle. A check that is running opens it at once, because it needs its words.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      closed <= 1'b1;
    end else if (!rx_alive) begin
      closed <= 1'b1;
    end else if (restart) begin
      closed <= 1'b0;
    end
  end

  // Flush handshake. A closed buffer holds the flush, with ready at 1 once the
  // receive side has acknowledged it. After a receive reset the acknowledge
  // synchronizer can still show the old value for a cycle, so the acknowledge
  // counts only after three cycles with the receive domain out of reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_request <= 1'b1;
      ack_wait <= '0;
      ready <= 1'b0;
      rx_alive_q <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      // Report every receive reset, also one during a flush, so that a reset at the
      // entry to Active still starts a retrain
      rx_alive_q <= rx_alive;
      reset_seen <= rx_alive_q && !rx_alive;
      if (!rx_alive || restart) begin
        flush_request <= 1'b1;
        ack_wait <= '0;
        ready <= 1'b0;
      end else if (flush_request) begin
        if (ack_wait != 2'd3) begin
          ack_wait <= ack_wait + 2'd1;
        end else if (ack_seen && closed && !checking) begin
          ready <= 1'b1;
        end else if (ack_seen) begin
          flush_request <= 1'b0;
        end
      end else if (!ready && !ack_seen) begin
        ready <= 1'b1;
      end
    end
  end

  // Event pulses outside a flush
  assign listen = rx_alive && !flush_request;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_last <= '0;
      overflow <= 1'b0;
      valid_error <= 1'b0;
    end else begin
      event_last <= event_seen;
      overflow <= listen && (event_seen[1] != event_last[1]);
      valid_error <= tag_error || (listen && (event_seen[0] != event_last[0]));
    end
  end

endmodule
