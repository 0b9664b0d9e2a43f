// Sideband queue RAM, 32 words of 46 bits

module lphy_ram_32x46 (
  input  logic wclk,
  input  logic we,
  input  logic [4:0] waddr,
  input  logic [45:0] wdata,
  input  logic rclk,
  input  logic re,
  input  logic [4:0] raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_macro (
    .wclk(wclk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({46{1'b1}}),
    .rclk(rclk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
