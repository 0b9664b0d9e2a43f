// Free-running clock for proofs in multiclock mode

module clock_toggle (
  input clk
);

  // Toggle the clock at every solver step, so that no register can hold a
  // state by a stopped clock
  reg phase = 1'b0;
  always @($global_clock) phase <= !phase;
  always @* assume (clk == phase);

endmodule
