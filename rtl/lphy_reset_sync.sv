// Reset synchronizer

module lphy_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_async_n
);

  // Name every flop here stage, because the flow tells reset synchronizer
  // flops from scan flops by that name.
  logic [1:0] stage;
  logic [1:0] stage_sync;
  logic stage_status;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Synchronize the assertion too
  // These flops have no reset of their own. The first can go metastable when
  // the pin falls close to an edge, and the second gives it a cycle to settle,
  // so the domain sees its reset change only at edges.
  always_ff @(posedge clk) begin
    stage_sync <= {stage_sync[0], stage[1]};
  end

  // Clear the status at once and release it after the domain. The second
  // synchronizer stage has no reset, so after a pulse with the clock stopped
  // it still holds the old release: the status waits for the reset stage too.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_status <= 1'b0;
    end else begin
      stage_status <= stage_sync[1] && stage[1];
    end
  end

  // Hand the reset to the pin in test mode so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : stage_sync[1];
  assign rst_async_n = test_mode ? rst_in_n : stage_status;

endmodule
