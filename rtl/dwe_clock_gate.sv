// ============================================================================
// dwe_clock_gate.sv: scan-enabled clock gate wrapper
// ============================================================================

module dwe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit's latch-based gate; the test pin keeps the clock running in shift
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
