// Behavioural model of fakeregfile_64x64, pins as in the kit's LEF and Liberty

module fakeregfile_64x64 (
  input  wire wclk,
  input  wire wen_in,
  input  wire [5:0] waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire rclk,
  input  wire ren_in,
  input  wire [5:0] raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read on the rising edge, held otherwise
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
