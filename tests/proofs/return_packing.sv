// ============================================================================
// return_packing.sv: result word packing bit 7, proof wrapper
// ============================================================================

module return_packing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        position,
  input  logic        descriptor_ready,
  input  logic        descriptor_half,
  input  logic [39:0] corner_x,
  input  logic [39:0] corner_y,
  input  logic [5:0]  descriptor_last_column,
  input  logic [5:0]  descriptor_last_row,
  input  logic [7:0]  sample,
  input  logic        inner_res_credit,
  input  logic [31:0] outer_res_data,
  input  logic        outer_res_valid,
  input  logic        outer_res_last,
  input  logic        outer_res_source
);

  // ==========================================================================
  // Stepper and return queue as the partition joins them
  // ==========================================================================

  // The stepper runs on the filter clock. A configuration flit reaches an
  // enabled copy only while it holds no tile (interface specification,
  // section 5.3), so filter_enable is 1 from a tile's first sample to its
  // last, and that clock stops only while the stepper is idle, with no
  // sample in its stages. The stepper is therefore clocked by clk here and
  // its strobes are not masked. Samples are free values.
  logic        group_free;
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

  logic [31:0] inner_res_data;
  logic        inner_res_valid;
  logic        inner_res_last;
  logic        inner_res_source;
  logic        outer_res_credit;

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
  // Neighbours' rules
  // ==========================================================================

  // The position is tied, and an outer copy's outer inputs are tied to 0
  // (interface specification, section 2).
  logic first_position;

  always_ff @(posedge clk) begin
    first_position <= started ? first_position : position;
  end

  always_comb begin
    if (started)
      assume (position == first_position);
    if (position)
      assume (!outer_res_valid);
  end

  // Each credit returns one word that the receiver holds, and the outer copy
  // sends only with a credit (interface specification, section 6).
  logic [2:0] receiver_words;
  logic [2:0] outer_credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver_words <= 3'd0;
      outer_credits  <= 3'd4;
    end else begin
      receiver_words <= receiver_words + {2'd0, inner_res_valid} - {2'd0, inner_res_credit};
      outer_credits  <= outer_credits - {2'd0, outer_res_valid} + {2'd0, outer_res_credit};
    end
  end

  always_comb begin
    if (!rst_n) begin
      assume (!inner_res_credit);
      assume (!outer_res_valid);
    end
    if (inner_res_credit)
      assume (receiver_words != 3'd0);
    if (outer_res_valid)
      assume (outer_credits != 3'd0);
  end

  // ==========================================================================
  // Mutant beside the design
  // ==========================================================================

  // Bit 7 of the packing register reads inverted, so it turns over in every
  // cycle without a sample and the word takes the inverted bit. The register
  // is read only into own_word, which the own queue takes only on own_push.
  // The control mutant keeps the turning bit but drops the inversion at the
  // word, so words whose last two samples are two cycles apart go wrong.
  logic mutant_bit;

  always_ff @(posedge clk) begin
    if (sample_valid)
      mutant_bit <= u_return.packed_samples[15];
    else
      mutant_bit <= !mutant_bit;
  end

  logic mutant_word_bit;

`ifdef CONTROL
  assign mutant_word_bit = mutant_bit;
`else
  assign mutant_word_bit = !mutant_bit;
`endif

  // ==========================================================================
  // Same words as the design
  // ==========================================================================

  always_comb begin
    if (u_return.own_push)
      assert (mutant_word_bit == u_return.packed_samples[7]);
  end

  // ==========================================================================
  // Invariants of the sample stages
  // ==========================================================================

  // Each sample's place in its word is followed through the stepper's ten
  // stages and two more, so that the word's last sample is seen to come two
  // cycles after the one before it.
  logic [1:0]  issued;
  logic [1:0]  place [12];
  logic [11:0] stages;
  logic [1:0]  valid_history;

  assign stages = {valid_history, u_stepper.sequence_stage};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued        <= 2'd0;
      valid_history <= 2'd0;
    end else begin
      issued        <= issued + {1'b0, u_stepper.issue};
      valid_history <= {valid_history[0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    place[0] <= u_stepper.group_next;
    for (int k = 1; k < 12; k++)
      place[k] <= place[k - 1];
  end

`ifndef CONTROL
  always_comb begin
    automatic logic [1:0] later = 2'd0;
    automatic logic [3:0] groups;

    assert (!(stage[0] && stage[1]));
    if (stage[0] || stage[1])
      assert (u_stepper.active);
    if (u_stepper.waiting)
      assert (u_stepper.column[1:0] == 2'd0);
    if (u_stepper.active)
      assert (issued == u_stepper.column[1:0] + {1'b0, stage[0] || stage[1]});
    else
      assert (issued == 2'd0);

    for (int k = 9; k >= 0; k--) begin
      if (stages[k])
        assert (place[k] == u_return.sample_count[1:0] + later);
      later = later + {1'b0, stages[k]};
    end
    assert (issued == u_return.sample_count[1:0] + later);

    for (int k = 0; k < 10; k++) begin
      if (stages[k] && place[k] != 2'd0)
        assert (!stages[k + 1] && stages[k + 2] && place[k + 2] == place[k] - 2'd1);
    end

    assert ({1'b0, u_return.credits} + {1'b0, receiver_words} + {3'd0, inner_res_valid}
            + {3'd0, u_return.credit} == 4'd4);
    assert ({1'b0, outer_credits} + u_return.u_forward_queue.count + {3'd0, u_return.outer_valid}
            + {3'd0, outer_res_credit} == 4'd4);

    // A group's entry is reserved from its first sample's issue to its push
    groups = {3'd0, issued != 2'd0};
    for (int k = 0; k < 10; k++)
      groups = groups + {3'd0, stages[k] && place[k] == 2'd3};
    assert ({1'b0, u_return.reserved} == {1'b0, u_return.u_own_queue.count} + groups);

    if (valid_history[0])
      assert (mutant_bit == u_return.packed_samples[7]);
    else if (valid_history[1])
      assert (mutant_bit == !u_return.packed_samples[7]);
  end
`endif

endmodule
