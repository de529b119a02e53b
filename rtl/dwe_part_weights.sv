// ============================================================================
// dwe_part_weights.sv: Catmull-Rom weight generator
// ============================================================================

module dwe_part_weights #(
  parameter int COEF_BITS = 12
) (
  input  logic                   clk,
  input  logic [7:0]             fraction_x,
  input  logic [7:0]             fraction_y,
  input  logic                   select_y,
  input  logic                   load_x,
  input  logic                   load_y,
  output logic [4*COEF_BITS-1:0] weights_x,
  output logic [4*COEF_BITS-1:0] weights_y
);

  localparam int          C        = COEF_BITS;

  // Numerators n0, n2 and n3 are formed in 27-bit two's complement. Adding
  // 2^(26 - C) and keeping bits [26:27 - C] is floor((n S + 2^24) / 2^25).
  localparam logic [26:0]  ROUNDING = 27'd1 << (26 - C);
  localparam logic [C-1:0] SUM      = C'(1) << (C - 2);

  // Stage 1: square, u in stage 0 and v in stage 1
  logic [7:0]  fraction;
  logic [7:0]  t_1;
  logic [15:0] square_1;

  assign fraction = select_y ? fraction_y : fraction_x;

  always_ff @(posedge clk) begin
    t_1      <= fraction;
    square_1 <= fraction * fraction;
  end

  // Stage 2: cube
  logic [7:0]  t_2;
  logic [15:0] square_2;
  logic [23:0] cube_2;

  always_ff @(posedge clk) begin
    t_2      <= t_1;
    square_2 <= square_1;
    cube_2   <= square_1 * t_1;
  end

  // Stage 3: weights 0, 2 and 3
  logic [26:0]  square_term;
  logic [26:0]  cube_term;
  logic [26:0]  linear_term;
  logic [26:0]  numerator_0;
  logic [26:0]  numerator_2;
  logic [26:0]  numerator_3;
  logic [C-1:0] weight_0;
  logic [C-1:0] weight_2;
  logic [C-1:0] weight_3;

  assign square_term = {11'd0, square_2};
  assign cube_term   = {3'd0, cube_2};
  assign linear_term = {3'd0, t_2, 16'd0};
  assign numerator_0 = (square_term << 9) - cube_term - linear_term + ROUNDING;
  assign numerator_2 = (square_term << 10) + linear_term - (cube_term << 1) - cube_term + ROUNDING;
  assign numerator_3 = cube_term - (square_term << 8) + ROUNDING;

  always_ff @(posedge clk) begin
    weight_0 <= C'(numerator_0 >> (27 - C));
    weight_2 <= C'(numerator_2 >> (27 - C));
    weight_3 <= C'(numerator_3 >> (27 - C));
  end

  // Stage 4: weight 1, so that the four add up to 2^(C - 2)
  logic [C-1:0] weight_1;

  assign weight_1 = SUM - weight_0 - weight_2 - weight_3;

  always_ff @(posedge clk) begin
    if (load_x)
      weights_x <= {weight_3, weight_2, weight_1, weight_0};
    if (load_y)
      weights_y <= {weight_3, weight_2, weight_1, weight_0};
  end

endmodule
