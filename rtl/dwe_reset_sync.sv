// ============================================================================
// dwe_reset_sync.sv: reset synchronizer with scan hold
// ============================================================================

module dwe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic reset_n
);

  logic stage_1;
  logic stage_2;

  // two stages, cleared at once, released on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Held inactive in scan shift, so that a shifted 0 clears nothing downstream
  assign reset_n = stage_2 | scan_en;

endmodule
