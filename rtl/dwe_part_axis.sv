// ============================================================================
// dwe_part_axis.sv: bilinear position stepping along one axis
// ============================================================================

module dwe_part_axis (
  input  logic        clk,
  input  logic        load,
  input  logic        column_step,
  input  logic        row_step,
  input  logic [39:0] corner,
  output logic [13:0] position
);

  // Corner values c00, c10, c01, c11 in 6.4 fixed point
  logic [9:0] corner_00;
  logic [9:0] corner_10;
  logic [9:0] corner_01;
  logic [9:0] corner_11;

  assign corner_00 = corner[9:0];
  assign corner_10 = corner[19:10];
  assign corner_01 = corner[29:20];
  assign corner_11 = corner[39:30];

  // Differences, two's complement
  logic [10:0] top_delta;
  logic [10:0] bottom_delta;
  logic [10:0] left_delta;
  logic [11:0] slope_delta;

  assign top_delta    = {1'b0, corner_10} - {1'b0, corner_00};
  assign bottom_delta = {1'b0, corner_11} - {1'b0, corner_01};
  assign left_delta   = {1'b0, corner_01} - {1'b0, corner_00};
  assign slope_delta  = {bottom_delta[10], bottom_delta} - {top_delta[10], top_delta};

  // Stepping state, positions with 12 fraction bits
  logic [17:0] accumulator;
  logic [17:0] row_start;
  logic [14:0] column_increment;
  logic [10:0] row_increment;
  logic [11:0] increment_change;
  logic [17:0] next_column;
  logic [17:0] next_row;
  logic [14:0] next_increment;

  // Along a row the position grows by (16 - j)(c10 - c00) + j (c11 - c01) a
  // sample, and the row start by 16 (c01 - c00) a row, which is exact.
  assign next_column    = accumulator + {{3{column_increment[14]}}, column_increment};
  assign next_row       = row_start + {{3{row_increment[10]}}, row_increment, 4'd0};
  assign next_increment = column_increment + {{3{increment_change[11]}}, increment_change};

  assign position = accumulator[17:4];

  always_ff @(posedge clk) begin
    if (load) begin
      accumulator      <= {corner_00, 8'd0};
      row_start        <= {corner_00, 8'd0};
      column_increment <= {top_delta, 4'd0};
      row_increment    <= left_delta;
      increment_change <= slope_delta;
    end else if (row_step) begin
      accumulator      <= next_row;
      row_start        <= next_row;
      column_increment <= next_increment;
    end else if (column_step) begin
      accumulator <= next_column;
    end
  end

endmodule
