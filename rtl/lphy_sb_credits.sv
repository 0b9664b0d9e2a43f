// Sideband credits

module lphy_sb_credits
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic clear,
  input  logic done,

  // Credits for the rings of the partner's receive queue
  input  logic returned_valid,
  input  logic [2:0][4:0] returned,
  input  logic [2:0] consume,
  output logic [2:0] available,

  // Credits owed to the partner, by ring
  input  logic [2:0][4:0] released,
  input  logic take,
  output logic [2:0][4:0] owed
);

  function automatic int size(input int ring);
    case (ring)
      SB_RING_TRAIN: size = SB_TRAIN_CREDITS;
      SB_RING_COMPLETION: size = SB_COMPLETION_CREDITS;
      default: size = SB_REQUEST_CREDITS;
    endcase
  endfunction

  for (genvar r = 0; r < 3; r++) begin : g_ring
    localparam int WIDTH = (r == SB_RING_REQUEST) ? 5 : 4;

    logic [WIDTH-1:0] send_q;
    logic [WIDTH-1:0] returned_q;
    logic [WIDTH-1:0] gain;

    // Count send credits
    assign gain = (done & returned_valid) ? WIDTH'(returned[r]) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_q <= '0;
      end else if (load) begin
        send_q <= WIDTH'(size(r));
      end else if (clear) begin
        send_q <= '0;
      end else begin
        send_q <= send_q + gain - WIDTH'(consume[r]);
      end
    end

    // Send queued messages in DONE only
    assign available[r] = done & (send_q != '0);

    // Count pops not yet returned
    // Pops made outside an initialized link belong to messages that the
    // partner has already written off, so they are tracked but never returned.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returned_q <= '0;
      end else if (take || !done) begin
        returned_q <= WIDTH'(released[r]);
      end
    end

    logic [WIDTH-1:0] pending;

    assign pending = WIDTH'(released[r]) - returned_q;
    assign owed[r] = done ? 5'(pending) : 5'd0;
  end

endmodule
