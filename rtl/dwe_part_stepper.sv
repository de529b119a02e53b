// ============================================================================
// dwe_part_stepper.sv: output sample sequencing and source positions
// ============================================================================

module dwe_part_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        descriptor_ready,
  input  logic        descriptor_half,
  input  logic [39:0] corner_x,
  input  logic [39:0] corner_y,
  input  logic [5:0]  descriptor_last_column,
  input  logic [5:0]  descriptor_last_row,
  input  logic        group_free,
  output logic        descriptor_take,
  output logic        group_claim,
  output logic [13:0] position_x,
  output logic [13:0] position_y,
  output logic [5:0]  last_column,
  output logic [5:0]  last_row,
  output logic        half,
  output logic [5:0]  stage,
  output logic        sample_valid,
  output logic        tile_done
);

  logic       active;
  logic [9:0] sequence_stage;
  logic [3:0] column;
  logic [3:0] row;

  // Sequencing
  logic       sample_end;
  logic       row_end;
  logic       waiting;
  logic       load;
  logic       sample_next;
  logic [1:0] group_next;
  logic       issue;

  // A sample is issued in stage 0 and its position is held through stage 1.
  // A sample that opens a group of four waits in place until the group's
  // result word has a reserved entry in the return queue.
  assign stage        = sequence_stage[5:0];
  assign sample_valid = sequence_stage[9];
  assign sample_end   = stage[1];
  assign row_end      = sample_end && (column == 4'd15);
  assign tile_done    = row_end && (row == 4'd15);
  assign waiting      = active && !stage[0] && !stage[1];
  assign load         = descriptor_ready && (!active || tile_done);
  assign sample_next  = load || (sample_end && !tile_done) || waiting;
  assign group_next   = load ? 2'd0 : column[1:0] + {1'b0, sample_end};
  assign issue        = sample_next && ((group_next != 2'd0) || group_free);

  assign descriptor_take = load;
  assign group_claim     = issue && (group_next == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      column         <= 4'd0;
      row            <= 4'd0;
      sequence_stage <= 10'd0;
      half           <= 1'b0;
    end else begin
      sequence_stage <= {sequence_stage[8:0], issue};
      if (load) begin
        active <= 1'b1;
        column <= 4'd0;
        row    <= 4'd0;
        half   <= descriptor_half;
      end else if (tile_done) begin
        active <= 1'b0;
      end else if (sample_end) begin
        column <= column + 4'd1;
        row    <= row + {3'd0, row_end};
      end
    end
  end

  // Box limits
  always_ff @(posedge clk) begin
    if (load) begin
      last_column <= descriptor_last_column;
      last_row    <= descriptor_last_row;
    end
  end

  // Positions
  logic column_step;
  logic row_step;

  assign column_step = sample_end && !row_end;
  assign row_step    = row_end;

  dwe_part_axis u_axis_x (
    .clk         (clk),
    .load        (load),
    .column_step (column_step),
    .row_step    (row_step),
    .corner      (corner_x),
    .position    (position_x)
  );

  dwe_part_axis u_axis_y (
    .clk         (clk),
    .load        (load),
    .column_step (column_step),
    .row_step    (row_step),
    .corner      (corner_y),
    .position    (position_y)
  );

endmodule
