// Training timeout counter

module lphy_train_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic run,
  input  logic [23:0] limit,
  output logic expired
);

  // The count is split in halves with a registered carry to keep the adder short.
  // The upper half lags by one cycle after a carry, which can only delay expiry.
  logic [11:0] low;
  logic [11:0] high;
  logic carry;
  logic high_above;
  logic high_equal;
  logic low_reached;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
      high_above <= 1'b0;
      high_equal <= 1'b0;
      low_reached <= 1'b0;
      expired <= 1'b0;
    end else begin
      // Count while running
      if (run) begin
        low <= low + 12'd1;
      end
      carry <= run && low == 12'hFFF;
      if (carry && high != 12'hFFF) begin
        high <= high + 12'd1;
      end

      // Compare in two steps
      high_above <= high > limit[23:12];
      high_equal <= high == limit[23:12];
      low_reached <= low >= limit[11:0];
      expired <= run && (high_above || (high_equal && low_reached));
    end
  end

endmodule
