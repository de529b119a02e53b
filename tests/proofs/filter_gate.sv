// ============================================================================
// filter_gate.sv: filter clock gate open in reset, proof wrapper
// ============================================================================

module filter_gate #(
  parameter int COEF_BITS = 12
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        position,
  input  logic [79:0] inner_fill,
  input  logic        group_free,
  input  logic [63:0] taps,
  input  logic [3:0]  row_flags
);

  // Every input is free in every half cycle, rst_n and scan_en included
  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // ==========================================================================
  // Fill port and descriptors as the partition joins them
  // ==========================================================================

  // The window and the return queue are left out. Their inputs from the
  // filter datapath are compared below, so both copies would see one window
  // and one return queue, and their outputs to it (taps, row_flags and
  // group_free) are free values common to both.
  logic        fill_strobe;
  logic        descriptor_strobe;
  logic        flit_half;
  logic        flit_part;
  logic [51:0] descriptor_fields;
  logic        filter_enable;

  dwe_part_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .position          (position),
    .inner_fill        (inner_fill),
    .outer_fill        (),
    .fill_strobe       (fill_strobe),
    .descriptor_strobe (descriptor_strobe),
    .flit_half         (flit_half),
    .flit_part         (flit_part),
    .descriptor_fields (descriptor_fields),
    .write_enable      (),
    .write_address     (),
    .write_data        (),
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
    .tile_half         (copies[0].half),
    .read_enable       (1'b0),
    .read_half         (1'b0),
    .ready             (descriptor_ready),
    .half              (descriptor_half),
    .corner_x          (corner_x),
    .corner_y          (corner_y),
    .last_column       (descriptor_last_column),
    .last_row          (descriptor_last_row)
  );

  assign descriptor_take = copies[0].stepper_take && filter_enable;
  assign tile_done       = copies[0].stepper_done && filter_enable;

  // ==========================================================================
  // Filter datapath, as written and with the mutant
  // ==========================================================================

  // Copy 0 is the partition as written and drives the shared logic. Copy 1
  // has the mutant, ~rst_n held at 0 in the gate's enable. The control
  // mutant inverts ~rst_n instead, which runs the clock of a disabled copy,
  // so that a tile waiting there starts unseen.
  //
  // Every asynchronous clear acts for as long as rst_n is low, because
  // assertion clears every control register at once (interface
  // specification, section 7). The gate's reset term serves a simulator,
  // which clears a register whose reset is low from time 0 only on a clock
  // edge. That case is not a behaviour of the hardware.
  logic [1:0] clock_enable;
  logic [1:0] filter_clock;

  assign clock_enable[0] = filter_enable | ~rst_n;
`ifdef CONTROL
  assign clock_enable[1] = filter_enable | rst_n;
`else
  assign clock_enable[1] = filter_enable;
`endif

  for (genvar copy = 0; copy < 2; copy++) begin : copies

    // The kit's gate as its model has it, a latch open while clk is low
    logic gate_open;

    always_latch begin
      if (!clk)
        gate_open = clock_enable[copy] | scan_en;
    end

    assign filter_clock[copy] = clk & gate_open;

    logic        stepper_take;
    logic        stepper_claim;
    logic [13:0] position_x;
    logic [13:0] position_y;
    logic [5:0]  last_column;
    logic [5:0]  last_row;
    logic        half;
    logic [5:0]  stage;
    logic        stepper_valid;
    logic        stepper_done;

    dwe_part_stepper u_stepper (
      .clk                    (filter_clock[copy]),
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
      .clk        (filter_clock[copy]),
      .fraction_x (position_x[7:0]),
      .fraction_y (position_y[7:0]),
      .select_y   (stage[1]),
      .load_x     (stage[3]),
      .load_y     (stage[4]),
      .weights_x  (weights_x),
      .weights_y  (weights_y)
    );

    logic [7:0] sample;

    dwe_part_filter #(
      .COEF_BITS (COEF_BITS)
    ) u_filter (
      .clk        (filter_clock[copy]),
      .taps       (taps),
      .weights_x  (weights_x),
      .weights_y  (weights_y),
      .row_flags  (row_flags),
      .first_rows (stage[5]),
      .sample     (sample)
    );

    // Products as the RTL writes them, so that each is one of its multipliers
    localparam int PRODUCT  = COEF_BITS + 8;
    localparam int VERTICAL = COEF_BITS + 10;

    logic [15:0]                square;
    logic [23:0]                cube;
    logic signed [PRODUCT-1:0]  horizontal [2][4];
    logic signed [VERTICAL-1:0] vertical [2];

    always_comb begin
      square = u_weights.fraction * u_weights.fraction;
      cube   = u_weights.square_1 * u_weights.t_1;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++)
          horizontal[p][k] = u_filter.horizontal_weight[k] * u_filter.pixel[p][k];
        vertical[p] = VERTICAL'(signed'(u_filter.bank_weight[p])) * VERTICAL'(signed'(u_filter.used_horizontal[p]));
      end
    end

  end

  // ==========================================================================
  // Register groups of the two copies
  // ==========================================================================

  // Stepper registers, and the loaded weights
  logic stepper_same;
  logic loaded_same;

  assign stepper_same = copies[1].u_stepper.active == copies[0].u_stepper.active
                     && copies[1].u_stepper.sequence_stage == copies[0].u_stepper.sequence_stage
                     && copies[1].u_stepper.column == copies[0].u_stepper.column
                     && copies[1].u_stepper.row == copies[0].u_stepper.row
                     && copies[1].u_stepper.half == copies[0].u_stepper.half
                     && copies[1].u_stepper.last_column == copies[0].u_stepper.last_column
                     && copies[1].u_stepper.last_row == copies[0].u_stepper.last_row
                     && copies[1].u_stepper.u_axis_x.accumulator == copies[0].u_stepper.u_axis_x.accumulator
                     && copies[1].u_stepper.u_axis_x.row_start == copies[0].u_stepper.u_axis_x.row_start
                     && copies[1].u_stepper.u_axis_x.column_increment == copies[0].u_stepper.u_axis_x.column_increment
                     && copies[1].u_stepper.u_axis_x.row_increment == copies[0].u_stepper.u_axis_x.row_increment
                     && copies[1].u_stepper.u_axis_x.increment_change == copies[0].u_stepper.u_axis_x.increment_change
                     && copies[1].u_stepper.u_axis_y.accumulator == copies[0].u_stepper.u_axis_y.accumulator
                     && copies[1].u_stepper.u_axis_y.row_start == copies[0].u_stepper.u_axis_y.row_start
                     && copies[1].u_stepper.u_axis_y.column_increment == copies[0].u_stepper.u_axis_y.column_increment
                     && copies[1].u_stepper.u_axis_y.row_increment == copies[0].u_stepper.u_axis_y.row_increment
                     && copies[1].u_stepper.u_axis_y.increment_change == copies[0].u_stepper.u_axis_y.increment_change;

  assign loaded_same = copies[1].weights_x == copies[0].weights_x
                    && copies[1].weights_y == copies[0].weights_y;

  // Pipeline registers by their distance in filter clock edges from the
  // stepper, the loaded weights and the taps. Level n no longer holds a value
  // from before the last reset once n edges have followed its release.
  logic [5:1] level_same;

  always_comb begin
    level_same[1] = copies[1].u_weights.t_1 == copies[0].u_weights.t_1
                 && copies[1].u_weights.square_1 == copies[0].u_weights.square_1
                 && copies[1].u_filter.bank_used == copies[0].u_filter.bank_used;
    level_same[2] = copies[1].u_weights.t_2 == copies[0].u_weights.t_2
                 && copies[1].u_weights.square_2 == copies[0].u_weights.square_2
                 && copies[1].u_weights.cube_2 == copies[0].u_weights.cube_2;
    level_same[3] = copies[1].u_weights.weight_0 == copies[0].u_weights.weight_0
                 && copies[1].u_weights.weight_2 == copies[0].u_weights.weight_2
                 && copies[1].u_weights.weight_3 == copies[0].u_weights.weight_3;
    level_same[4] = 1'b1;
    level_same[5] = copies[1].sample == copies[0].sample;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++)
        level_same[1] &= copies[1].u_filter.horizontal_product[p][k] == copies[0].u_filter.horizontal_product[p][k];
      level_same[1] &= copies[1].u_filter.bank_weight[p] == copies[0].u_filter.bank_weight[p];
      level_same[2] &= copies[1].u_filter.horizontal[p] == copies[0].u_filter.horizontal[p];
      level_same[3] &= copies[1].u_filter.vertical_product[p] == copies[0].u_filter.vertical_product[p];
      level_same[4] &= copies[1].u_filter.vertical_previous[p] == copies[0].u_filter.vertical_previous[p];
    end
  end

  // Filter clock edges since the last release, counted to 15
  logic [3:0] edges = 4'd15;

  always_ff @(posedge filter_clock[1] or negedge rst_n) begin
    if (!rst_n)
      edges <= 4'd0;
    else if (edges != 4'd15)
      edges <= edges + 4'd1;
  end

  // ==========================================================================
  // Products of equal operands
  // ==========================================================================

  // Equal operands give equal products, so these assumptions exclude no
  // behaviour. They spare the solver a bit-level comparison of two
  // multipliers.
  always_comb begin
    if (copies[1].u_weights.fraction == copies[0].u_weights.fraction)
      assume (copies[1].square == copies[0].square);
    if (copies[1].u_weights.square_1 == copies[0].u_weights.square_1
        && copies[1].u_weights.t_1 == copies[0].u_weights.t_1)
      assume (copies[1].cube == copies[0].cube);
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (copies[1].u_filter.horizontal_weight[k] == copies[0].u_filter.horizontal_weight[k]
            && copies[1].u_filter.pixel[p][k] == copies[0].u_filter.pixel[p][k])
          assume (copies[1].horizontal[p][k] == copies[0].horizontal[p][k]);
      end
      if (copies[1].u_filter.bank_weight[p] == copies[0].u_filter.bank_weight[p]
          && copies[1].u_filter.used_horizontal[p] == copies[0].u_filter.used_horizontal[p])
        assume (copies[1].vertical[p] == copies[0].vertical[p]);
    end
  end

  // ==========================================================================
  // One start state
  // ==========================================================================

  // A mutant is judged against the design from the same start, so both
  // copies start with equal registers, whatever their values, and edges
  // starts at 15. No reset at the start is assumed.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (stepper_same && loaded_same && (&level_same));
  end

  // The control starts in reset, so that its trace is one the interface
  // allows
`ifdef CONTROL
  always_comb begin
    if (first)
      assume (!rst_n);
  end
`endif

  // ==========================================================================
  // Same signals at the partition's other logic
  // ==========================================================================

  // The descriptor queue, the window and the return queue see these. The
  // strobes are compared before the partition masks them with filter_enable,
  // and a sample only with its valid, as the return queue takes it.
  always_comb begin
    assert (copies[1].stepper_take == copies[0].stepper_take);
    assert (copies[1].stepper_claim == copies[0].stepper_claim);
    assert (copies[1].position_x == copies[0].position_x);
    assert (copies[1].position_y == copies[0].position_y);
    assert (copies[1].last_column == copies[0].last_column);
    assert (copies[1].last_row == copies[0].last_row);
    assert (copies[1].half == copies[0].half);
    assert (copies[1].stage == copies[0].stage);
    assert (copies[1].stepper_valid == copies[0].stepper_valid);
    assert (copies[1].stepper_done == copies[0].stepper_done);
    if (copies[0].stepper_valid && filter_enable)
      assert (copies[1].sample == copies[0].sample);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // In reset only copy 0 sees edges. Its stepper is held cleared, and with
  // no descriptor ready nothing loads, so only the pipelines move. A sample
  // in stepper stage k has seen k + 1 edges since the release.
`ifndef CONTROL
  always_comb begin
    assert (stepper_same);
    assert (loaded_same);
    for (int n = 1; n <= 5; n++) begin
      if (edges >= n)
        assert (level_same[n]);
    end
    for (int k = 0; k < 10; k++) begin
      if (copies[0].u_stepper.sequence_stage[k])
        assert (edges > k);
    end
  end
`endif

endmodule
