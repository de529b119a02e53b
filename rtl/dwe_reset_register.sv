// ============================================================================
// dwe_reset_register.sv: reset distribution register with scan hold
// ============================================================================

module dwe_reset_register (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_en,
  output logic reset_n_out
);

  logic released;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      released <= 1'b0;
    else
      released <= 1'b1;
  end

  // Held inactive in scan shift, so that a shifted 0 clears nothing downstream
  assign reset_n_out = released | scan_en;

endmodule
