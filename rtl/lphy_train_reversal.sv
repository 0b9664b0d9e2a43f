// Training reversal count

module lphy_train_reversal (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [33:0] match,
  input  logic [33:0] swap,
  output logic done,
  output logic reversed
);

  // Lanes are counted one per cycle because the answer waits for a sideband message anyway
  logic busy;
  logic [5:0] lane;
  logic signed [6:0] balance;
  logic signed [6:0] step;
  logic signed [6:0] balance_next;

  // Swapped lanes count up, matching lanes down
  assign step = (swap[lane] == match[lane]) ? 7'sd0 : (swap[lane] ? 7'sd1 : -7'sd1);
  assign balance_next = balance + step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane <= '0;
      balance <= '0;
      done <= 1'b0;
      reversed <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      lane <= '0;
      balance <= '0;
      done <= 1'b0;
    end else if (busy) begin
      balance <= balance_next;
      lane <= lane + 6'd1;

      // Decide after the last lane
      if (lane == 6'd33) begin
        busy <= 1'b0;
        done <= 1'b1;
        reversed <= balance_next > 7'sd0;
      end
    end
  end

endmodule
