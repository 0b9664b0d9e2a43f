// Receive lane buffer

module lphy_rx_buffer (
  input  logic clk_rx,
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [543:0] write_data,
  input  logic [3:0] write_tag,
  input  logic read_enable,
  input  logic [5:0] read_address,
  input  logic capture,
  output logic [543:0] physical,
  output logic [3:0] tag
);

  logic [63:0] read_data [9];
  logic [35:0] edge_capture;

  // Lanes 4k to 4k+3 in buffer k
  for (genvar k = 0; k < 8; k++) begin : g_lane_ram
    lphy_ram_64x64 u_ram (
      .wclk(clk_rx),
      .we(write_enable),
      .waddr(write_address),
      .wdata(write_data[64*k +: 64]),
      .rclk(clk_core),
      .re(read_enable),
      .raddr(read_address),
      .rdata(read_data[k])
    );
  end

  // Lanes 32 and 33 and the tag in buffer 8
  lphy_ram_64x64 u_edge_ram (
    .wclk(clk_rx),
    .we(write_enable),
    .waddr(write_address),
    .wdata({28'd0, write_tag, write_data[543:512]}),
    .rclk(clk_core),
    .re(read_enable),
    .raddr(read_address),
    .rdata(read_data[8])
  );

  // Capture read data beside each buffer (R1)
  for (genvar k = 0; k < 9; k++) begin : g_capture
    logic gclk;

    lphy_clock_gate u_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(capture),
      .test_en(scan_en),
      .gclk(gclk)
    );

    if (k < 8) begin : g_lanes
      logic [63:0] lanes;

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          lanes <= '0;
        end else begin
          lanes <= read_data[k];
        end
      end

      assign physical[64*k +: 64] = lanes;
    end else begin : g_edge
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          edge_capture <= '0;
        end else begin
          edge_capture <= read_data[k][35:0];
        end
      end
    end
  end

  assign physical[543:512] = edge_capture[31:0];
  assign tag = edge_capture[35:32];

endmodule
