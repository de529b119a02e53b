// ============================================================================
// proof_clock.v: clock for proofs with several clocks
// ============================================================================

// Read by Yosys's own frontend, because gclk marks the solver's time step
// and that frontend alone reads it. clk turns over in every step.
module proof_clock (
  output reg clk
);

  (* gclk *) wire step;

  initial clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

endmodule
