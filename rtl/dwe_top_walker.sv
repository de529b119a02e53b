// ============================================================================
// dwe_top_walker.sv: mesh walker and source box generator
// ============================================================================

module dwe_top_walker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic        frame_start,
  input  logic [28:0] src_base,
  input  logic [12:0] src_stride,
  input  logic [11:0] src_width_max,
  input  logic [11:0] src_height_max,
  input  logic [27:0] dst_base,
  input  logic [11:0] dst_stride,
  input  logic [6:0]  tile_column_max,
  input  logic [7:0]  tile_row_max,
  input  logic        mesh_signed,

  input  logic        mesh_rows_ready,
  output logic        tile_row_read,

  output logic        mesh_read_enable,
  output logic [7:0]  mesh_read_address,
  input  logic [31:0] mesh_read_data,

  output logic        job_valid,
  input  logic        job_take,
  output logic [28:0] job_source,
  output logic [5:0]  job_width_max,
  output logic [5:0]  job_height_max,
  output logic [79:0] job_corners,
  output logic [27:0] job_destination,
  output logic        job_last,

  output logic [15:0] tiles_cut
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_WAIT,
    WALK_READ_BOX,
    WALK_MERGE,
    WALK_EDGES,
    WALK_SIZE,
    WALK_READ_CORNERS,
    WALK_FINISH
  } walk_state_t;

  walk_state_t walk_state;

  // --------------------------------------------------------------------------
  // Tile position
  // --------------------------------------------------------------------------

  logic [6:0]  tile_column;
  logic [7:0]  tile_row;
  logic [7:0]  upper_base;
  logic [7:0]  lower_base;
  logic [27:0] row_destination;
  logic [27:0] tile_destination;
  logic [27:0] next_row_destination;
  logic        last_column;
  logic        last_row;

  assign next_row_destination = row_destination + {12'd0, dst_stride, 4'd0};
  assign last_column          = tile_column == tile_column_max;
  assign last_row             = tile_row == tile_row_max;

  // --------------------------------------------------------------------------
  // Corner reads
  // --------------------------------------------------------------------------

  // Each tile reads its four corners twice: once for the box and once, with
  // the box origin known, for the relative corners. The second pass is
  // cheaper than holding four clamped points.
  logic [1:0] corner_select;
  logic       read_issue;
  logic       read_pass;
  logic [7:0] corner_base;

  assign read_issue  = (walk_state == WALK_READ_BOX) | (walk_state == WALK_READ_CORNERS);
  assign read_pass   = walk_state == WALK_READ_CORNERS;
  assign corner_base = corner_select[1] ? lower_base : upper_base;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mesh_read_enable  <= 1'b0;
      mesh_read_address <= '0;
    end else begin
      mesh_read_enable <= read_issue;
      if (read_issue)
        mesh_read_address <= corner_base + {1'b0, tile_column} + {7'd0, corner_select[0]};
    end
  end

  // pass and corner tags beside the read pipeline
  logic       access_valid;
  logic       access_pass;
  logic [1:0] access_corner;
  logic       array_valid;
  logic       array_pass;
  logic [1:0] array_corner;
  logic       data_valid;
  logic       data_pass;
  logic [1:0] data_corner;
  logic       clamp_valid;
  logic       clamp_pass;
  logic [1:0] clamp_corner;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_valid  <= 1'b0;
      access_pass   <= 1'b0;
      access_corner <= '0;
      array_valid   <= 1'b0;
      array_pass    <= 1'b0;
      array_corner  <= '0;
      data_valid    <= 1'b0;
      data_pass     <= 1'b0;
      data_corner   <= '0;
      clamp_valid   <= 1'b0;
      clamp_pass    <= 1'b0;
      clamp_corner  <= '0;
    end else begin
      access_valid  <= read_issue;
      access_pass   <= read_pass;
      access_corner <= corner_select;
      array_valid   <= access_valid;
      array_pass    <= access_pass;
      array_corner  <= access_corner;
      data_valid    <= array_valid;
      data_pass     <= array_pass;
      data_corner   <= array_corner;
      clamp_valid   <= data_valid;
      clamp_pass    <= data_pass;
      clamp_corner  <= data_corner;
    end
  end

  // read data capture, no logic before it
  logic [31:0] point;

  always_ff @(posedge clk) begin
    point <= mesh_read_data;
  end

  // --------------------------------------------------------------------------
  // Clamp to the source plane
  // --------------------------------------------------------------------------

  logic [15:0] x_limit;
  logic [15:0] y_limit;
  logic [15:0] clamped_x;
  logic [15:0] clamped_y;
  logic        x_negative;
  logic        y_negative;

  assign x_limit = {src_width_max, 4'd0};
  assign y_limit = {src_height_max, 4'd0};

  // negative signed points
  assign x_negative = mesh_signed & point[15];
  assign y_negative = mesh_signed & point[31];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clamped_x <= '0;
      clamped_y <= '0;
    end else begin
      if (x_negative)
        clamped_x <= '0;
      else
        clamped_x <= (point[15:0] > x_limit) ? x_limit : point[15:0];
      if (y_negative)
        clamped_y <= '0;
      else
        clamped_y <= (point[31:16] > y_limit) ? y_limit : point[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Bounds of the four corners
  // --------------------------------------------------------------------------

  logic [11:0] x_low;
  logic [11:0] x_high;
  logic [11:0] y_low;
  logic [11:0] y_high;
  logic        merge;
  logic        merge_first;
  logic        merge_done;

  assign merge       = clamp_valid & ~clamp_pass;
  assign merge_first = clamp_corner == 2'd0;
  assign merge_done  = merge & (clamp_corner == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      x_low  <= '0;
      x_high <= '0;
      y_low  <= '0;
      y_high <= '0;
    end else if (merge) begin
      if (merge_first || clamped_x[15:4] < x_low)
        x_low <= clamped_x[15:4];
      if (merge_first || clamped_x[15:4] > x_high)
        x_high <= clamped_x[15:4];
      if (merge_first || clamped_y[15:4] < y_low)
        y_low <= clamped_y[15:4];
      if (merge_first || clamped_y[15:4] > y_high)
        y_high <= clamped_y[15:4];
    end
  end

  // --------------------------------------------------------------------------
  // Box edges and size
  // --------------------------------------------------------------------------

  logic [11:0] box_x0;
  logic [11:0] box_x1;
  logic [11:0] box_y0;
  logic [11:0] box_y1;
  logic [12:0] x_reach;
  logic [12:0] y_reach;
  logic [8:0]  x_before;
  logic [11:0] y_before;
  logic [11:0] x_span;
  logic [11:0] y_span;
  logic        x_cut;
  logic        y_cut;

  assign x_reach  = {1'b0, x_high} + 13'd2;
  assign y_reach  = {1'b0, y_high} + 13'd2;
  assign x_before = x_low[11:3] - {8'd0, x_low[2:0] == 3'd0};
  assign y_before = y_low - 12'd1;
  assign x_span   = box_x1 - box_x0;
  assign y_span   = box_y1 - box_y0;
  assign x_cut    = x_span[11:6] != 6'd0;
  assign y_cut    = y_span[11:6] != 6'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      box_x0 <= '0;
      box_x1 <= '0;
      box_y0 <= '0;
      box_y1 <= '0;
    end else if (walk_state == WALK_EDGES) begin
      box_x0 <= (x_low == 12'd0) ? 12'd0 : {x_before, 3'd0};
      box_y0 <= (y_low == 12'd0) ? 12'd0 : y_before;
      box_x1 <= (x_reach > {1'b0, src_width_max}) ? src_width_max : x_reach[11:0];
      box_y1 <= (y_reach > {1'b0, src_height_max}) ? src_height_max : y_reach[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Relative corners
  // --------------------------------------------------------------------------

  logic [15:0] x_offset;
  logic [15:0] y_offset;
  logic [9:0]  x_relative;
  logic [9:0]  y_relative;

  assign x_offset   = clamped_x - {box_x0, 4'd0};
  assign y_offset   = clamped_y - {box_y0, 4'd0};
  assign x_relative = (x_offset[15:10] != 6'd0) ? 10'h3FF : x_offset[9:0];
  assign y_relative = (y_offset[15:10] != 6'd0) ? 10'h3FF : y_offset[9:0];

  // corners in flit order: c00, c10, c01, c11, each x then y
  always_ff @(posedge clk) begin
    if (clamp_valid && clamp_pass) begin
      case (clamp_corner)
        2'd0:    job_corners[19:0]  <= {y_relative, x_relative};
        2'd1:    job_corners[39:20] <= {y_relative, x_relative};
        2'd2:    job_corners[59:40] <= {y_relative, x_relative};
        default: job_corners[79:60] <= {y_relative, x_relative};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Source address
  // --------------------------------------------------------------------------

  // The first box row starts at src_base + y0 x src_stride + x0 / 8 in 8-byte
  // units. The product is formed MSB first, one bit of y0 a cycle, so that
  // each stage holds one 25-bit add.
  logic [24:0] product;
  logic [11:0] multiplier;
  logic [3:0]  multiply_count;
  logic        multiply_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product        <= '0;
      multiplier     <= '0;
      multiply_count <= '0;
      multiply_busy  <= 1'b0;
    end else if (walk_state == WALK_SIZE) begin
      product        <= '0;
      multiplier     <= box_y0;
      multiply_count <= 4'd11;
      multiply_busy  <= 1'b1;
    end else if (multiply_busy) begin
      product        <= {product[23:0], 1'b0} + (multiplier[11] ? {12'd0, src_stride} : 25'd0);
      multiplier     <= {multiplier[10:0], 1'b0};
      multiply_count <= multiply_count - 4'd1;
      multiply_busy  <= multiply_count != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic corners_done;
  logic finish;

  assign finish = (walk_state == WALK_FINISH) & ~multiply_busy & corners_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_state       <= WALK_IDLE;
      corner_select    <= '0;
      corners_done     <= 1'b0;
      tile_column      <= '0;
      tile_row         <= '0;
      upper_base       <= '0;
      lower_base       <= '0;
      row_destination  <= '0;
      tile_destination <= '0;
      tile_row_read    <= 1'b0;
      tiles_cut        <= '0;
      job_valid        <= 1'b0;
      job_source       <= '0;
      job_width_max    <= '0;
      job_height_max   <= '0;
      job_destination  <= '0;
      job_last         <= 1'b0;
    end else begin
      tile_row_read <= 1'b0;
      if (job_take)
        job_valid <= 1'b0;
      if (clamp_valid && clamp_pass && clamp_corner == 2'd3)
        corners_done <= 1'b1;

      case (walk_state)
        WALK_IDLE: begin
          if (frame_start) begin
            walk_state       <= WALK_WAIT;
            tile_column      <= '0;
            tile_row         <= '0;
            upper_base       <= 8'd0;
            lower_base       <= 8'd81;
            row_destination  <= dst_base;
            tile_destination <= dst_base;
            tiles_cut        <= '0;
          end
        end

        WALK_WAIT: begin
          // the ring count lags a released tile row by one cycle
          if (!job_valid && mesh_rows_ready && !tile_row_read) begin
            walk_state    <= WALK_READ_BOX;
            corner_select <= 2'd0;
          end
        end

        WALK_READ_BOX: begin
          corner_select <= corner_select + 2'd1;
          if (corner_select == 2'd3)
            walk_state <= WALK_MERGE;
        end

        WALK_MERGE: begin
          if (merge_done)
            walk_state <= WALK_EDGES;
        end

        WALK_EDGES: begin
          walk_state <= WALK_SIZE;
        end

        WALK_SIZE: begin
          walk_state     <= WALK_READ_CORNERS;
          corner_select  <= 2'd0;
          corners_done   <= 1'b0;
          job_width_max  <= x_cut ? 6'd63 : x_span[5:0];
          job_height_max <= y_cut ? 6'd63 : y_span[5:0];
          job_source     <= src_base + {20'd0, box_x0[11:3]};
          if (x_cut || y_cut)
            tiles_cut <= tiles_cut + 16'd1;
        end

        WALK_READ_CORNERS: begin
          corner_select <= corner_select + 2'd1;
          if (corner_select == 2'd3)
            walk_state <= WALK_FINISH;
        end

        default: begin
          if (finish) begin
            job_valid       <= 1'b1;
            job_source      <= job_source + {4'd0, product};
            job_destination <= tile_destination;
            job_last        <= last_column & last_row;
            if (last_column) begin
              tile_column      <= '0;
              tile_row         <= tile_row + 8'd1;
              upper_base       <= lower_base;
              lower_base       <= (lower_base == 8'd162) ? 8'd0 : lower_base + 8'd81;
              row_destination  <= next_row_destination;
              tile_destination <= next_row_destination;
              tile_row_read    <= 1'b1;
              if (last_row)
                walk_state <= WALK_IDLE;
              else
                walk_state <= WALK_WAIT;
            end else begin
              tile_column      <= tile_column + 7'd1;
              tile_destination <= tile_destination + 28'd1;
              walk_state       <= WALK_WAIT;
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(job_take && !job_valid));
      assert (!(read_issue && !mesh_rows_ready));
    end
  end

endmodule
