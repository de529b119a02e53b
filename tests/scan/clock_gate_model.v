// ============================================================================
// clock_gate_model.v: scan-enabled clock gate model for simulation
// ============================================================================

// The kit's Liberty describes this cell by a statetable, which Yosys does not
// translate, so the cell models built from it lack the gate.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg enable;

  // enable latch, transparent while CLK is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
