// ============================================================================
// window_flags.sv: window tap selects loaded in stage 1, proof wrapper
// ============================================================================

module window_flags (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         descriptor_ready,
  input  logic         descriptor_half,
  input  logic [39:0]  corner_x,
  input  logic [39:0]  corner_y,
  input  logic [5:0]   descriptor_last_column,
  input  logic [5:0]   descriptor_last_row,
  input  logic         group_free,
  input  logic [127:0] read_data
);

  // ==========================================================================
  // Stepper and window as the partition joins them
  // ==========================================================================

  // The stepper runs on the filter clock. A configuration flit reaches an
  // enabled copy only while it holds no tile (interface specification,
  // section 5.3), so that clock stops only while the stepper is idle, with
  // no sample in its stages. A stopped idle stepper holds the same outputs
  // as a running idle one, so the stepper is clocked by clk here.
  logic        descriptor_take;
  logic        group_claim;
  logic [13:0] position_x;
  logic [13:0] position_y;
  logic [5:0]  last_column;
  logic [5:0]  last_row;
  logic        half;
  logic [5:0]  stage;
  logic        sample_valid;
  logic        tile_done;

  dwe_part_stepper u_stepper (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .descriptor_ready       (descriptor_ready),
    .descriptor_half        (descriptor_half),
    .corner_x               (corner_x),
    .corner_y               (corner_y),
    .descriptor_last_column (descriptor_last_column),
    .descriptor_last_row    (descriptor_last_row),
    .group_free             (group_free),
    .descriptor_take        (descriptor_take),
    .group_claim            (group_claim),
    .position_x             (position_x),
    .position_y             (position_y),
    .last_column            (last_column),
    .last_row               (last_row),
    .half                   (half),
    .stage                  (stage),
    .sample_valid           (sample_valid),
    .tile_done              (tile_done)
  );

  logic        read_enable;
  logic [35:0] read_address;
  logic [63:0] taps;
  logic [3:0]  row_flags;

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

  // ==========================================================================
  // Start in reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // ==========================================================================
  // Mutant beside the design
  // ==========================================================================

  // The mutant loads the tap selects and row flags in every cycle without
  // first_rows. Both are read only into select_data and flags_data. The
  // control mutant loads them in no cycle.
  logic        mutant_load;
  logic [11:0] mutant_select_issue;
  logic [3:0]  mutant_flags_issue;
  logic [11:0] mutant_select_data;
  logic [3:0]  mutant_flags_data;

`ifdef CONTROL
  assign mutant_load = 1'b0;
`else
  assign mutant_load = !stage[0];
`endif

  always_ff @(posedge clk) begin
    if (mutant_load) begin
      mutant_select_issue <= {u_window.columns[20:18], u_window.columns[14:12],
                              u_window.columns[8:6], u_window.columns[2:0]};
      mutant_flags_issue  <= u_window.row_match;
    end
    if (stage[2]) begin
      mutant_select_data <= mutant_select_issue;
      mutant_flags_data  <= mutant_flags_issue;
    end
  end

  // ==========================================================================
  // Same selects and flags as the design
  // ==========================================================================

  // Both start unknown, so they are compared once the first sample has
  // passed stage 2.
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (stage[2])
      loaded <= 1'b1;
  end

  always_comb begin
    if (loaded) begin
      assert (mutant_select_data == u_window.select_data);
      assert (mutant_flags_data == u_window.flags_data);
    end
  end

  // ==========================================================================
  // Invariants of the stepper stages
  // ==========================================================================

  // A sample's position holds through stages 0 and 1, so both loads see one
  // value and agree by stage 2.
`ifndef CONTROL
  always_comb begin
    assert (!(stage[0] && stage[1]));
    if (stage[0] || stage[1])
      assert (u_stepper.active);
    if (stage[1]) begin
      assert (u_window.select_issue == {u_window.columns[20:18], u_window.columns[14:12],
                                        u_window.columns[8:6], u_window.columns[2:0]});
      assert (u_window.flags_issue == u_window.row_match);
    end
    if (stage[2]) begin
      assert (mutant_select_issue == u_window.select_issue);
      assert (mutant_flags_issue == u_window.flags_issue);
    end
  end
`endif

endmodule
