// ============================================================================
// dwe_part.sv: dewarp partition, one of four copies
// ============================================================================

module dwe_part #(
  parameter int COEF_BITS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        position,
  input  logic [79:0] inner_fill,
  output logic [79:0] outer_fill,
  output logic [31:0] inner_res_data,
  output logic        inner_res_valid,
  output logic        inner_res_last,
  output logic        inner_res_source,
  input  logic        inner_res_credit,
  input  logic [31:0] outer_res_data,
  input  logic        outer_res_valid,
  input  logic        outer_res_last,
  input  logic        outer_res_source,
  output logic        outer_res_credit,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis, so scan_in has no load here
  assign scan_out = 4'd0;

  // ==========================================================================
  // Fill chain and descriptors
  // ==========================================================================

  logic        fill_strobe;
  logic        descriptor_strobe;
  logic        flit_half;
  logic        flit_part;
  logic [51:0] descriptor_fields;
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        filter_enable;

  dwe_part_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .position          (position),
    .inner_fill        (inner_fill),
    .outer_fill        (outer_fill),
    .fill_strobe       (fill_strobe),
    .descriptor_strobe (descriptor_strobe),
    .flit_half         (flit_half),
    .flit_part         (flit_part),
    .descriptor_fields (descriptor_fields),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .filter_enable     (filter_enable)
  );

  logic        descriptor_ready;
  logic        descriptor_half;
  logic [39:0] corner_x;
  logic [39:0] corner_y;
  logic [5:0]  descriptor_last_column;
  logic [5:0]  descriptor_last_row;
  logic        descriptor_take;
  logic        tile_done;
  logic        stepper_take;
  logic        stepper_done;
  logic        half;
  logic        read_enable;
  logic [35:0] read_address;

  // Strobes leaving the gated domain count only in cycles with a clock edge
  assign descriptor_take = stepper_take && filter_enable;
  assign tile_done       = stepper_done && filter_enable;

  dwe_part_descriptor u_descriptor (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_strobe       (fill_strobe),
    .descriptor_strobe (descriptor_strobe),
    .flit_half         (flit_half),
    .second_part       (flit_part),
    .fields            (descriptor_fields),
    .take              (descriptor_take),
    .tile_done         (tile_done),
    .tile_half         (half),
    .read_enable       (read_enable),
    .read_half         (read_address[8]),
    .ready             (descriptor_ready),
    .half              (descriptor_half),
    .corner_x          (corner_x),
    .corner_y          (corner_y),
    .last_column       (descriptor_last_column),
    .last_row          (descriptor_last_row)
  );

  // ==========================================================================
  // Filter datapath clock
  // ==========================================================================

  logic filter_clk;

  // The gate is held open while rst_n is low, so that the registers behind
  // it see clock edges in reset. Gate simulation from a random start, with
  // rst_n low from time zero, has no reset edge and clears them only there.
  logic filter_clock_enable;

  assign filter_clock_enable = filter_enable | ~rst_n;

  dwe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (filter_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // ==========================================================================
  // Stepper, weights and filter
  // ==========================================================================

  logic        group_free;
  logic        stepper_claim;
  logic        group_claim;
  logic [13:0] position_x;
  logic [13:0] position_y;
  logic [5:0]  last_column;
  logic [5:0]  last_row;
  logic [5:0]  stage;
  logic        stepper_valid;

  assign group_claim = stepper_claim && filter_enable;

  dwe_part_stepper u_stepper (
    .clk                    (filter_clk),
    .rst_n                  (rst_n),
    .descriptor_ready       (descriptor_ready),
    .descriptor_half        (descriptor_half),
    .corner_x               (corner_x),
    .corner_y               (corner_y),
    .descriptor_last_column (descriptor_last_column),
    .descriptor_last_row    (descriptor_last_row),
    .group_free             (group_free),
    .descriptor_take        (stepper_take),
    .group_claim            (stepper_claim),
    .position_x             (position_x),
    .position_y             (position_y),
    .last_column            (last_column),
    .last_row               (last_row),
    .half                   (half),
    .stage                  (stage),
    .sample_valid           (stepper_valid),
    .tile_done              (stepper_done)
  );

  logic [4*COEF_BITS-1:0] weights_x;
  logic [4*COEF_BITS-1:0] weights_y;

  dwe_part_weights #(
    .COEF_BITS (COEF_BITS)
  ) u_weights (
    .clk        (filter_clk),
    .fraction_x (position_x[7:0]),
    .fraction_y (position_y[7:0]),
    .select_y   (stage[1]),
    .load_x     (stage[3]),
    .load_y     (stage[4]),
    .weights_x  (weights_x),
    .weights_y  (weights_y)
  );

  logic [127:0] read_data;
  logic [63:0]  taps;
  logic [3:0]   row_flags;

  dwe_part_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .column_index (position_x[13:8]),
    .row_index    (position_y[13:8]),
    .last_column  (last_column),
    .last_row     (last_row),
    .half         (half),
    .first_rows   (stage[0]),
    .second_rows  (stage[1]),
    .hold_select  (stage[2]),
    .hold_flags   (stage[4]),
    .read_data    (read_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .taps         (taps),
    .row_flags    (row_flags)
  );

  logic [7:0] sample;
  logic       sample_valid;

  dwe_part_filter #(
    .COEF_BITS (COEF_BITS)
  ) u_filter (
    .clk        (filter_clk),
    .taps       (taps),
    .weights_x  (weights_x),
    .weights_y  (weights_y),
    .row_flags  (row_flags),
    .first_rows (stage[5]),
    .sample     (sample)
  );

  assign sample_valid = stepper_valid && filter_enable;

  // ==========================================================================
  // Tile buffer
  // ==========================================================================

  // Port A writes fills, port B reads windows. A bank's write address and
  // read address always differ in the half bit while both are enabled.
  dwe_sram_2p512x32 u_bank_0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address[8:0]),
    .read_data     (read_data[31:0])
  );

  dwe_sram_2p512x32 u_bank_1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address[17:9]),
    .read_data     (read_data[63:32])
  );

  dwe_sram_2p512x32 u_bank_2 (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address[26:18]),
    .read_data     (read_data[95:64])
  );

  dwe_sram_2p512x32 u_bank_3 (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address[35:27]),
    .read_data     (read_data[127:96])
  );

  // No address is written and read in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int b = 0; b < 4; b++) begin
        assert (!(write_enable[b] && read_enable && (write_address == read_address[9*b +: 9])));
      end
    end
  end

  // ==========================================================================
  // Return queue
  // ==========================================================================

  dwe_part_return u_return (
    .clk              (clk),
    .rst_n            (rst_n),
    .position         (position),
    .sample_valid     (sample_valid),
    .sample           (sample),
    .group_claim      (group_claim),
    .group_free       (group_free),
    .inner_res_data   (inner_res_data),
    .inner_res_valid  (inner_res_valid),
    .inner_res_last   (inner_res_last),
    .inner_res_source (inner_res_source),
    .inner_res_credit (inner_res_credit),
    .outer_res_data   (outer_res_data),
    .outer_res_valid  (outer_res_valid),
    .outer_res_last   (outer_res_last),
    .outer_res_source (outer_res_source),
    .outer_res_credit (outer_res_credit)
  );

  // ==========================================================================
  // Configuration check
  // ==========================================================================

  // The check is left out of synthesis, because its logic, although removed
  // as unloaded, still changed the mapping of the signed-off netlist.
`ifndef SYNTHESIS

  // A half is held from its first own fill or descriptor flit at the input
  // until the last own word of its tile leaves the inner edge. Tiles leave in
  // the order their halves were given, starting with half 0. A disabled copy
  // starts no tile, so the flit that enables it may find a tile waiting.
  logic       own_flit;
  logic       tile_flit;
  logic       configuration_flit;
  logic       tile_leaving;
  logic [1:0] half_held;
  logic       leaving_half;

  assign own_flit           = inner_fill[79] && (inner_fill[76] == position);
  assign tile_flit          = own_flit && !inner_fill[78];
  assign configuration_flit = own_flit && (inner_fill[78:77] == 2'd2);
  assign tile_leaving       = inner_res_valid && inner_res_last && (inner_res_source == position);

  // The filter clock stops on a configuration flit while the window pipeline
  // runs on, so a copy may be configured only while it holds no tile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_held    <= 2'b00;
      leaving_half <= 1'b0;
    end else begin
      if (tile_leaving) begin
        half_held[leaving_half] <= 1'b0;
        leaving_half            <= !leaving_half;
      end
      if (tile_flit)
        half_held[inner_fill[75]] <= 1'b1;
      assert (!(configuration_flit && filter_enable && (half_held != 2'b00)))
        else $error("configuration flit while the copy holds a tile");
    end
  end

`endif

endmodule
