// ============================================================================
// dwe_part_descriptor.sv: tile descriptor queue
// ============================================================================

module dwe_part_descriptor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_strobe,
  input  logic        descriptor_strobe,
  input  logic        flit_half,
  input  logic        second_part,
  input  logic [51:0] fields,
  input  logic        take,
  input  logic        tile_done,
  input  logic        tile_half,
  input  logic        read_enable,
  input  logic        read_half,
  output logic        ready,
  output logic        half,
  output logic [39:0] corner_x,
  output logic [39:0] corner_y,
  output logic [5:0]  last_column,
  output logic [5:0]  last_row
);

  // Corners, ordered c11, c01, c10, c00
  always_ff @(posedge clk) begin
    if (descriptor_strobe && !second_part) begin
      corner_x[9:0]   <= fields[9:0];
      corner_y[9:0]   <= fields[25:16];
      corner_x[19:10] <= fields[41:32];
      corner_y[19:10] <= fields[51:42];
    end
    if (descriptor_strobe && second_part) begin
      corner_x[29:20] <= fields[9:0];
      corner_y[29:20] <= fields[25:16];
      corner_x[39:30] <= fields[41:32];
      corner_y[39:30] <= fields[51:42];
      last_column     <= fields[15:10];
      last_row        <= fields[31:26];
      half            <= flit_half;
    end
  end

  // Pending descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (descriptor_strobe && second_part)
      ready <= 1'b1;
    else if (take)
      ready <= 1'b0;
  end

  // Fill-before-read check
  logic [1:0] described;
  logic       finished;
  logic       finished_half;

  // A half counts as described from its second descriptor flit until the
  // cycle of the last read of its tile, one cycle after the stepper is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      described     <= 2'b00;
      finished      <= 1'b0;
      finished_half <= 1'b0;
    end else begin
      finished      <= tile_done;
      finished_half <= tile_half;
      if (descriptor_strobe && second_part)
        described[flit_half] <= 1'b1;
      if (finished)
        described[finished_half] <= 1'b0;
      assert (!(descriptor_strobe && ready));
      assert (!read_enable || described[read_half]);
      assert (!fill_strobe || !described[flit_half]);
    end
  end

endmodule
