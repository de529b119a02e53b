// ============================================================================
// dwe_top_scheduler.sv: tile assignment, source reads and fill chains
// ============================================================================

module dwe_top_scheduler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic        frame_start,
  input  logic [3:0]  part_enable,
  input  logic [12:0] src_stride,

  input  logic        job_valid,
  output logic        job_take,
  input  logic [28:0] job_source,
  input  logic [5:0]  job_width_max,
  input  logic [5:0]  job_height_max,
  input  logic [79:0] job_corners,
  input  logic [27:0] job_destination,
  input  logic        job_last,

  input  logic [7:0]  slot_busy,
  input  logic        half_free,
  input  logic [1:0]  half_free_part,
  input  logic        half_free_half,
  output logic        assign_valid,
  output logic [2:0]  assign_slot,
  output logic [27:0] assign_destination,

  output logic        frame_done,
  output logic [7:0]  read_errors,

  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] read_data,
  input  logic [1:0]  read_resp,
  input  logic        read_valid,
  output logic        read_ready,

  output logic [79:0] west_fill,
  output logic [79:0] east_fill
);

  localparam logic [1:0] FLIT_FILL       = 2'd0;
  localparam logic [1:0] FLIT_DESCRIPTOR = 2'd1;
  localparam logic [1:0] FLIT_CONFIG     = 2'd2;

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic frame_active;
  logic configured;
  logic all_assigned;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      all_assigned <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      frame_done <= frame_active & all_assigned & (slot_busy == 8'd0) & ~frame_done;
      if (frame_start) begin
        frame_active <= 1'b1;
        all_assigned <= 1'b0;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end else if (assign_valid && job_last) begin
        all_assigned <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile assignment
  // --------------------------------------------------------------------------

  // Partition p: 0 u_part_w1, 1 u_part_w0, 2 u_part_e0, 3 u_part_e1
  logic [1:0] half_busy [4];
  logic [3:0] next_half;
  logic [1:0] last_part;
  logic [3:0] eligible;
  logic       found;
  logic [1:0] chosen;
  logic       chosen_half;
  logic       reading;
  logic [1:0] descriptor_count;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = part_enable[p] & ~half_busy[p][next_half[p]] & ~slot_busy[2 * p + int'(next_half[p])];
    end
  end

  // search from the copy after the last one that took a tile
  logic [1:0] candidate;

  always_comb begin
    found     = 1'b0;
    chosen    = last_part;
    candidate = last_part;
    for (int step = 1; step <= 4; step++) begin
      candidate = candidate + 2'd1;
      if (!found && eligible[candidate]) begin
        found  = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign chosen_half        = next_half[chosen];
  assign assign_valid       = frame_active & configured & job_valid & ~reading & (descriptor_count != 2'd2) & found;
  assign assign_slot        = {chosen, chosen_half};
  assign assign_destination = job_destination;
  assign job_take           = assign_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        half_busy[p] <= '0;
      end
      next_half <= '0;
      last_part <= 2'd3;
    end else begin
      if (half_free)
        half_busy[half_free_part][half_free_half] <= 1'b0;
      if (assign_valid) begin
        half_busy[chosen][chosen_half] <= 1'b1;
        next_half[chosen]              <= ~chosen_half;
        last_part                      <= chosen;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  // One entry for each tile whose reads are issued or whose fills are still
  // arriving. Two entries let the next tile's reads start while the data of
  // the last one returns.
  logic        queue_side   [2];
  logic        queue_copy   [2];
  logic        queue_half   [2];
  logic [5:0]  queue_width  [2];
  logic [5:0]  queue_height [2];
  logic [79:0] queue_corners[2];
  logic        queue_write;
  logic        queue_read;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      queue_side[queue_write]    <= chosen[1];
      queue_copy[queue_write]    <= ~(chosen[1] ^ chosen[0]);
      queue_half[queue_write]    <= chosen_half;
      queue_width[queue_write]   <= job_width_max;
      queue_height[queue_write]  <= job_height_max;
      queue_corners[queue_write] <= job_corners;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write      <= 1'b0;
      queue_read       <= 1'b0;
      descriptor_count <= '0;
    end else begin
      if (assign_valid)
        queue_write <= ~queue_write;
      if (queue_pop)
        queue_read <= ~queue_read;
      if (assign_valid && !queue_pop)
        descriptor_count <= descriptor_count + 2'd1;
      else if (queue_pop && !assign_valid)
        descriptor_count <= descriptor_count - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read bursts
  // --------------------------------------------------------------------------

  // One box row is one burst of width / 8 beats, or two where the row meets
  // a 4 KB boundary (512 beats of 8 bytes).
  logic [28:0] row_address;
  logic [5:0]  rows_left;
  logic [2:0]  pair_max;
  logic        second_burst;
  logic [3:0]  row_tail;
  logic [2:0]  second_length;
  logic        row_crosses;
  logic [28:0] burst_address;
  logic [2:0]  burst_length;
  logic        burst_issue;
  logic        row_finished;
  logic [6:0]  outstanding;
  logic        burst_complete;

  assign row_tail      = {1'b0, row_address[2:0]} + {1'b0, pair_max};
  assign row_crosses   = (&row_address[8:3]) & row_tail[3];
  assign second_length = row_tail[2:0];
  assign row_finished  = second_burst | ~row_crosses;

  // Up to 64 bursts outstanding, so that one-beat rows keep the read port
  // 95% busy at a 64-cycle read latency.
  assign burst_issue = reading & (~axi_arvalid | axi_arready) & (outstanding != 7'd64);

  always_comb begin
    if (second_burst) begin
      burst_address = {row_address[28:9] + 20'd1, 9'd0};
      burst_length  = second_length;
    end else begin
      burst_address = row_address;
      burst_length  = row_crosses ? ~row_address[2:0] : pair_max;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading      <= 1'b0;
      row_address  <= '0;
      rows_left    <= '0;
      pair_max     <= '0;
      second_burst <= 1'b0;
    end else if (assign_valid) begin
      reading      <= 1'b1;
      row_address  <= job_source;
      rows_left    <= job_height_max;
      pair_max     <= job_width_max[5:3];
      second_burst <= 1'b0;
    end else if (burst_issue) begin
      if (row_finished) begin
        second_burst <= 1'b0;
        row_address  <= row_address + {16'd0, src_stride};
        rows_left    <= rows_left - 6'd1;
        reading      <= rows_left != 6'd0;
      end else begin
        second_burst <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr  <= '0;
      axi_arlen   <= '0;
    end else if (burst_issue) begin
      axi_arvalid <= 1'b1;
      axi_araddr  <= {burst_address, 3'd0};
      axi_arlen   <= {5'd0, burst_length};
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // burst lengths in issue order, for counting beats
  logic [2:0] length_fifo [64];
  logic [5:0] length_write;
  logic [5:0] length_read;

  always_ff @(posedge clk) begin
    if (burst_issue)
      length_fifo[length_write] <= burst_length;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      length_write <= '0;
      length_read  <= '0;
      outstanding  <= '0;
    end else begin
      if (burst_issue)
        length_write <= length_write + 6'd1;
      if (burst_complete)
        length_read <= length_read + 6'd1;
      if (burst_issue && !burst_complete)
        outstanding <= outstanding + 7'd1;
      else if (burst_complete && !burst_issue)
        outstanding <= outstanding - 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and fill chains
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CHAIN_FILL,
    CHAIN_DESCRIPTOR_0,
    CHAIN_DESCRIPTOR_1,
    CHAIN_CONFIG_0,
    CHAIN_CONFIG_1
  } chain_state_t;

  chain_state_t chain_state;
  chain_state_t chain_next;
  logic [2:0]   beat;
  logic [2:0]   pair;
  logic [5:0]   row;
  logic         beat_taken;
  logic         pair_last;
  logic         row_last;
  logic         tile_last;

  logic         head_side;
  logic         head_copy;
  logic         head_half;
  logic [5:0]   head_width;
  logic [5:0]   head_height;
  logic [79:0]  head_corners;

  assign head_side    = queue_side[queue_read];
  assign head_copy    = queue_copy[queue_read];
  assign head_half    = queue_half[queue_read];
  assign head_width   = queue_width[queue_read];
  assign head_height  = queue_height[queue_read];
  assign head_corners = queue_corners[queue_read];

  assign beat_taken     = read_valid & read_ready;
  assign burst_complete = beat_taken & (beat == length_fifo[length_read]);
  assign pair_last      = pair == head_width[5:3];
  assign row_last       = row == head_height;
  assign tile_last      = beat_taken & pair_last & row_last;
  assign queue_pop      = chain_state == CHAIN_DESCRIPTOR_1;

  always_comb begin
    chain_next = CHAIN_FILL;
    if (frame_start)
      chain_next = CHAIN_CONFIG_0;
    else if (chain_state == CHAIN_CONFIG_0)
      chain_next = CHAIN_CONFIG_1;
    else if (chain_state == CHAIN_DESCRIPTOR_0)
      chain_next = CHAIN_DESCRIPTOR_1;
    else if (chain_state == CHAIN_FILL && tile_last)
      chain_next = CHAIN_DESCRIPTOR_0;
  end

  // read beats flow at one a cycle, held only for the two descriptor flits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chain_state <= CHAIN_FILL;
      read_ready  <= 1'b0;
      configured  <= 1'b0;
      beat        <= '0;
      pair        <= '0;
      row         <= '0;
      read_errors <= '0;
    end else begin
      chain_state <= chain_next;
      read_ready  <= chain_next == CHAIN_FILL;
      if (frame_start)
        configured <= 1'b0;
      else if (chain_state == CHAIN_CONFIG_1)
        configured <= 1'b1;
      if (frame_start)
        read_errors <= '0;
      else if (beat_taken && read_resp != 2'b00 && read_errors != 8'hFF)
        read_errors <= read_errors + 8'd1;
      if (beat_taken) begin
        beat <= burst_complete ? 3'd0 : beat + 3'd1;
        pair <= pair_last ? 3'd0 : pair + 3'd1;
        if (pair_last)
          row <= row_last ? 6'd0 : row + 6'd1;
      end
    end
  end

  // flits
  logic [15:0] fill_header;
  logic [15:0] descriptor_header;
  logic [63:0] descriptor_payload_0;
  logic [63:0] descriptor_payload_1;
  logic [79:0] side_flit;
  logic        side_flit_valid;
  logic [79:0] west_next;
  logic [79:0] east_next;

  assign fill_header       = {1'b1, FLIT_FILL, head_copy, head_half, row, pair, 2'd0};
  assign descriptor_header = {1'b1, FLIT_DESCRIPTOR, head_copy, head_half, chain_state == CHAIN_DESCRIPTOR_1, 10'd0};

  assign descriptor_payload_0 = {6'd0, head_corners[39:30], 6'd0, head_corners[29:20],
                                 6'd0, head_corners[19:10], 6'd0, head_corners[9:0]};
  assign descriptor_payload_1 = {6'd0, head_corners[79:70], 6'd0, head_corners[69:60],
                                 head_height, head_corners[59:50], head_width, head_corners[49:40]};

  always_comb begin
    side_flit_valid = 1'b0;
    side_flit       = {fill_header, read_data};
    west_next       = '0;
    east_next       = '0;
    case (chain_state)
      CHAIN_FILL: begin
        side_flit_valid = beat_taken;
      end
      CHAIN_DESCRIPTOR_0: begin
        side_flit_valid = 1'b1;
        side_flit       = {descriptor_header, descriptor_payload_0};
      end
      CHAIN_DESCRIPTOR_1: begin
        side_flit_valid = 1'b1;
        side_flit       = {descriptor_header, descriptor_payload_1};
      end
      CHAIN_CONFIG_0: begin
        west_next = {1'b1, FLIT_CONFIG, 1'b0, 12'd0, 63'd0, part_enable[1]};
        east_next = {1'b1, FLIT_CONFIG, 1'b0, 12'd0, 63'd0, part_enable[2]};
      end
      default: begin
        west_next = {1'b1, FLIT_CONFIG, 1'b1, 12'd0, 63'd0, part_enable[0]};
        east_next = {1'b1, FLIT_CONFIG, 1'b1, 12'd0, 63'd0, part_enable[3]};
      end
    endcase
    if (side_flit_valid && head_side)
      east_next = side_flit;
    else if (side_flit_valid)
      west_next = side_flit;
  end

  // DMA output registers, no logic after them
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_fill <= '0;
      east_fill <= '0;
    end else begin
      west_fill <= west_next;
      east_fill <= east_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(axi_arvalid && ({1'b0, axi_araddr[11:3]} + {7'd0, axi_arlen[2:0]}) > 10'd511));
      assert (!(assign_valid && half_busy[chosen][chosen_half]));
      assert (!(half_free && !half_busy[half_free_part][half_free_half]));
      assert (!(beat_taken && descriptor_count == 2'd0));
      assert (outstanding <= 7'd64);
    end
  end

endmodule
