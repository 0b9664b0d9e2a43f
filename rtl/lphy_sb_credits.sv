// Sideband credits

module lphy_sb_credits
  import lphy_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic clear,
  input  logic done,

  // Credits for the partner's receive queue
  input  logic returned_valid,
  input  logic [5:0] returned,
  input  logic consume,
  output logic available,

  // Credits owed to the partner
  input  logic [5:0] released,
  input  logic take,
  output logic [5:0] owed
);

  logic [5:0] send_q;
  logic [5:0] returned_q;
  logic [5:0] gain;

  // Count send credits
  assign gain = (done & returned_valid) ? returned : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q <= '0;
    end else if (load) begin
      send_q <= 6'(SB_CREDITS);
    end else if (clear) begin
      send_q <= '0;
    end else begin
      send_q <= send_q + gain - {5'd0, consume};
    end
  end

  // Send queued messages in DONE only
  assign available = done & (send_q != 6'd0);

  // Count pops not yet returned
  // Pops made outside an initialized link belong to messages that the
  // partner has already written off, so they are tracked but never returned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= '0;
    end else if (take || !done) begin
      returned_q <= released;
    end
  end

  assign owed = done ? released - returned_q : 6'd0;

endmodule
