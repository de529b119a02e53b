// ============================================================================
// dwe_part_clamp.sv: four clamped window taps along one axis
// ============================================================================

module dwe_part_clamp (
  input  logic [5:0]  index,
  input  logic [5:0]  last,
  output logic [23:0] taps
);

  logic [5:0] minus_one;
  logic [6:0] plus_one;
  logic [6:0] plus_two;

  assign minus_one     = index - 6'd1;
  assign plus_one      = {1'b0, index} + 7'd1;
  assign plus_two = {1'b0, index} + 7'd2;

  // Taps index - 1 to index + 2, each held to [0, last]
  assign taps[5:0]   = (index == 6'd0) ? 6'd0 : ((minus_one > last) ? last : minus_one);
  assign taps[11:6]  = (index > last) ? last : index;
  assign taps[17:12] = (plus_one > {1'b0, last}) ? last : plus_one[5:0];
  assign taps[23:18] = (plus_two > {1'b0, last}) ? last : plus_two[5:0];

endmodule
