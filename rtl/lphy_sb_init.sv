// Sideband initialization

module lphy_sb_init (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic tx_running,
  input  logic rx_running,

  // Received SBINIT messages
  input  logic request_seen,
  input  logic response_seen,
  input  logic seen_empty,
  input  logic seen_loaded,

  // Serializer
  output logic request_pending,
  input  logic request_sent,
  output logic response_pending,
  input  logic response_sent,
  output logic empty,
  output logic loaded,

  // Queues and credits
  output logic flush_q,
  output logic credit_load,
  output logic credit_clear,
  output logic done
);

  // DONE_HELD is DONE while sbinit_start is still seen at 1 from the
  // initialization that just ended. Only a later rise restarts the handshake.
  typedef enum logic [2:0] {
    FLUSH,
    QUIET,
    WAIT,
    LOADED,
    DONE_HELD,
    DONE
  } state_t;

  state_t state_q;
  logic [9:0] timer_q;
  logic request_q;
  logic response_q;
  logic seen;
  logic stopped;
  logic restart;
  logic retrying;
  logic answer;
  logic to_flush;
  logic in_done;
  logic listening;

  assign seen = request_seen | response_seen;
  assign stopped = ~tx_running | ~rx_running;
  assign in_done = (state_q == DONE_HELD) | (state_q == DONE);
  assign done = in_done & ~stopped;
  assign listening = (state_q == WAIT) | (state_q == LOADED);
  assign empty = (state_q == QUIET) | listening;
  assign loaded = (state_q == LOADED) | in_done;
  assign retrying = empty;
  assign restart = in_done & request_seen & ~seen_loaded;
  assign credit_load = (state_q == WAIT) & seen & seen_empty;
  assign credit_clear = ~loaded;
  assign answer = request_seen & (listening | (in_done & seen_loaded));
  assign to_flush = (state_q != FLUSH) & (stopped | restart | ((state_q == DONE) & start));

  // Step the handshake
  // A queue stopped by a reset of the core side also restarts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FLUSH;
      flush_q <= 1'b0;
    end else begin
      flush_q <= 1'b0;
      if (to_flush) begin
        state_q <= FLUSH;
        flush_q <= 1'b1;
      end else begin
        case (state_q)
          FLUSH: begin
            if (!flush_q && !stopped && start) begin
              state_q <= QUIET;
            end
          end
          QUIET: begin
            if (timer_q == 10'd1023) begin
              state_q <= WAIT;
            end
          end
          WAIT: begin
            if (credit_load && seen_loaded) begin
              state_q <= DONE_HELD;
            end else if (credit_load) begin
              state_q <= LOADED;
            end
          end
          LOADED: begin
            if (seen && seen_loaded) begin
              state_q <= DONE_HELD;
            end
          end
          DONE_HELD: begin
            if (!start) begin
              state_q <= DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Retry every 1024 cycles from the first request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else if (retrying) begin
      timer_q <= timer_q + 10'd1;
    end else begin
      timer_q <= '0;
    end
  end

  // Queue SBINIT_REQ and SBINIT_RSP, cancelled by a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      response_q <= 1'b0;
    end else if (state_q == FLUSH || to_flush) begin
      request_q <= (state_q == FLUSH) & ~flush_q & ~stopped & start;
      response_q <= 1'b0;
    end else begin
      request_q <= (request_q & ~request_sent) | (retrying & (timer_q == 10'd1023)) | credit_load;
      response_q <= (response_q & ~response_sent) | answer;
    end
  end

  assign request_pending = request_q;
  assign response_pending = response_q;

endmodule
