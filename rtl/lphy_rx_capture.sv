// Receive capture

module lphy_rx_capture
  import lphy_pkg::*;
(
  input  logic clk_rx,
  input  logic rst_n,
  input  logic use_rvalid,
  input  logic [543:0] rx_data,
  input  logic [15:0] rx_valid,
  input  logic [15:0] rx_rvalid,
  output logic beat,
  output logic pattern_error,
  output logic [543:0] data
);

  logic [15:0] valid_word;

  // Decode the valid word before the capture edge so that the buffer write
  // enable comes straight from a flop
  assign valid_word = use_rvalid ? rx_rvalid : rx_valid;
  assign beat = (valid_word == VALID_WORD);
  assign pattern_error = (valid_word != 16'h0000) && !beat;

  // Capture the lane words
  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= rx_data;
    end
  end

endmodule
