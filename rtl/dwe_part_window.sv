// ============================================================================
// dwe_part_window.sv: tile-buffer window reads and tap selection
// ============================================================================

module dwe_part_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   column_index,
  input  logic [5:0]   row_index,
  input  logic [5:0]   last_column,
  input  logic [5:0]   last_row,
  input  logic         half,
  input  logic         first_rows,
  input  logic         second_rows,
  input  logic         hold_select,
  input  logic         hold_flags,
  input  logic [127:0] read_data,
  output logic         read_enable,
  output logic [35:0]  read_address,
  output logic [63:0]  taps,
  output logic [3:0]   row_flags
);

  // Clamped columns and rows. Only the low bits of the two middle columns
  // are needed, to select bytes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] columns;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] rows;

  dwe_part_clamp u_columns (
    .index (column_index),
    .last  (last_column),
    .taps  (columns)
  );

  dwe_part_clamp u_rows (
    .index (row_index),
    .last  (last_row),
    .taps  (rows)
  );

  // Bank words for this cycle
  logic [5:0] row_low;
  logic [5:1] row_high;
  logic [5:1] even_row;
  logic [5:1] odd_row;
  logic [2:0] even_pair;
  logic [2:0] odd_pair;

  // Stage 0 reads rows t0 and t1, stage 1 rows t2 and t3. Two rows of one
  // cycle are equal or adjacent, and columns span two groups at most, so
  // each bank is read once.
  assign row_low   = first_rows ? rows[5:0] : rows[17:12];
  assign row_high  = first_rows ? rows[11:7] : rows[23:19];
  assign even_row  = row_low[0] ? row_high : row_low[5:1];
  assign odd_row   = row_low[0] ? row_low[5:1] : row_high;
  assign even_pair = columns[2] ? columns[23:21] : columns[5:3];
  assign odd_pair  = columns[2] ? columns[5:3] : columns[23:21];

  // Read registers, straight to the SRAM pins
  logic       read_half;
  logic [4:0] read_even_row;
  logic [4:0] read_odd_row;
  logic [2:0] read_even_pair;
  logic [2:0] read_odd_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_enable <= 1'b0;
    else
      read_enable <= first_rows || second_rows;
  end

  always_ff @(posedge clk) begin
    if (first_rows || second_rows) begin
      read_half      <= half;
      read_even_row  <= even_row;
      read_odd_row   <= odd_row;
      read_even_pair <= even_pair;
      read_odd_pair  <= odd_pair;
    end
  end

  // Bank index is {row parity, column group parity}
  assign read_address[8:0]   = {read_half, read_even_row, read_even_pair};
  assign read_address[17:9]  = {read_half, read_even_row, read_odd_pair};
  assign read_address[26:18] = {read_half, read_odd_row, read_even_pair};
  assign read_address[35:27] = {read_half, read_odd_row, read_odd_pair};

  // Tap selects and row flags, held until the data returns
  logic [11:0] select_issue;
  logic [11:0] select_data;
  logic [3:0]  flags_issue;
  logic [3:0]  flags_data;
  logic [3:0]  row_match;

  assign row_match = {rows[17:12] == rows[23:18], rows[12], rows[5:0] == rows[11:6], rows[0]};

  always_ff @(posedge clk) begin
    if (first_rows) begin
      select_issue <= {columns[20:18], columns[14:12], columns[8:6], columns[2:0]};
      flags_issue  <= row_match;
    end
    if (hold_select) begin
      select_data <= select_issue;
      flags_data  <= flags_issue;
    end
    if (hold_flags)
      row_flags <= flags_data;
  end

  // Read data capture with no logic before it
  logic [127:0] data;

  always_ff @(posedge clk) begin
    data <= read_data;
  end

  // Tap selection
  // The low three bits of a clamped column pick the column-group bank and the
  // byte within its word.
  logic [63:0] even_words;
  logic [63:0] odd_words;

  assign even_words = data[63:0];
  assign odd_words  = data[127:64];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      taps[8*k +: 8]      <= even_words[8*select_data[3*k +: 3] +: 8];
      taps[32 + 8*k +: 8] <= odd_words[8*select_data[3*k +: 3] +: 8];
    end
  end

endmodule
