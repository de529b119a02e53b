// ============================================================================
// dwe_part_filter.sv: separable bicubic filter
// ============================================================================

module dwe_part_filter #(
  parameter int COEF_BITS = 12
) (
  input  logic                   clk,
  input  logic [63:0]            taps,
  input  logic [4*COEF_BITS-1:0] weights_x,
  input  logic [4*COEF_BITS-1:0] weights_y,
  input  logic [3:0]             row_flags,
  input  logic                   first_rows,
  output logic [7:0]             sample
);

  localparam int                  C                   = COEF_BITS;
  localparam int                  PRODUCT             = C + 8;
  localparam int                  VERTICAL            = C + 10;
  localparam logic [PRODUCT-1:0]  HORIZONTAL_ROUNDING = PRODUCT'(1) << (C - 5);
  localparam logic [VERTICAL-1:0] VERTICAL_ROUNDING   = VERTICAL'(1) << (C - 1);

  // Horizontal products, one row per bank row parity
  logic signed [PRODUCT-1:0] horizontal_weight [4];
  logic signed [PRODUCT-1:0] pixel [2][4];
  logic signed [PRODUCT-1:0] horizontal_product [2][4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      horizontal_weight[k] = PRODUCT'(signed'(weights_x[C*k +: C]));
      pixel[0][k]          = PRODUCT'(taps[8*k +: 8]);
      pixel[1][k]          = PRODUCT'(taps[32 + 8*k +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        horizontal_product[p][k] <= horizontal_weight[k] * pixel[p][k];
      end
    end
  end

  // Horizontal sums
  // Each h carries two fraction bits and lies in -127 to 1148 at any width.
  logic [PRODUCT-1:0] horizontal_sum [2];
  logic [11:0]        horizontal [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      horizontal_sum[p] = horizontal_product[p][0] + horizontal_product[p][1]
                        + horizontal_product[p][2] + horizontal_product[p][3]
                        + HORIZONTAL_ROUNDING;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      horizontal[p] <= 12'(horizontal_sum[p] >> (C - 4));
    end
  end

  // Vertical weights per bank row parity
  logic [C-1:0] weight_low;
  logic [C-1:0] weight_high;
  logic         rows_equal;
  logic         low_row_odd;
  logic [C-1:0] weight_first;
  logic [C-1:0] bank_weight [2];
  logic [1:0]   bank_used;

  // When both rows of a cycle clamp to one row, that bank takes both weights.
  // The other bank's word may never have been written, so its h is forced to
  // 0 rather than multiplied by a zero weight, which keeps unknowns out.
  assign weight_low   = first_rows ? weights_y[C-1:0] : weights_y[3*C-1:2*C];
  assign weight_high  = first_rows ? weights_y[2*C-1:C] : weights_y[4*C-1:3*C];
  assign rows_equal   = first_rows ? row_flags[1] : row_flags[3];
  assign low_row_odd  = first_rows ? row_flags[0] : row_flags[2];
  assign weight_first = rows_equal ? weight_low + weight_high : weight_low;

  always_ff @(posedge clk) begin
    bank_weight[0] <= low_row_odd ? weight_high : weight_first;
    bank_weight[1] <= low_row_odd ? weight_first : weight_high;
    bank_used[0]   <= !rows_equal || !low_row_odd;
    bank_used[1]   <= !rows_equal || low_row_odd;
  end

  // Vertical products, rows t0 and t1 then t2 and t3
  logic [11:0]                used_horizontal [2];
  logic signed [VERTICAL-1:0] vertical_product [2];
  logic signed [VERTICAL-1:0] vertical_previous [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      used_horizontal[p] = bank_used[p] ? horizontal[p] : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      vertical_product[p]  <= VERTICAL'(signed'(bank_weight[p])) * VERTICAL'(signed'(used_horizontal[p]));
      vertical_previous[p] <= vertical_product[p];
    end
  end

  // Vertical sum, rounding and clamping
  logic [VERTICAL-1:0] vertical_sum;
  logic [9:0]          level;

  assign vertical_sum = vertical_previous[0] + vertical_previous[1]
                      + vertical_product[0] + vertical_product[1]
                      + VERTICAL_ROUNDING;
  assign level        = 10'(vertical_sum >> C);

  always_ff @(posedge clk) begin
    if (level[9])
      sample <= 8'd0;
    else if (level[8])
      sample <= 8'd255;
    else
      sample <= level[7:0];
  end

endmodule
