// ============================================================================
// descriptor_count.sv: descriptor queue count decrement, proof wrapper
// ============================================================================

module descriptor_count (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_start,
  input  logic [3:0]  part_enable,
  input  logic [12:0] src_stride,
  input  logic        job_valid,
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
  input  logic        axi_arready,
  input  logic [63:0] read_data,
  input  logic [1:0]  read_resp,
  input  logic        read_valid
);

  // Frame starts, jobs, slot states and axi_arready are free. The
  // scheduler's own assertions rely on the output stage's slot rules, so
  // they are switched off.
  logic        check_enable = 1'b0;
  logic        job_take;
  logic        assign_valid;
  logic [2:0]  assign_slot;
  logic [27:0] assign_destination;
  logic        frame_done;
  logic [7:0]  read_errors;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        read_ready;
  logic [79:0] west_fill;
  logic [79:0] east_fill;

  dwe_top_scheduler dut (.*);

  // ==========================================================================
  // Start in reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!reset_n);
  end

  // ==========================================================================
  // Read beats
  // ==========================================================================

  // The AXI slave returns beats only for bursts that it has accepted, and
  // the top's R port register passes each beat on once and makes none
  // (interface specification, section 1.2). So a beat is taken only while a
  // burst issued by the scheduler still owes one. A burst counts from its
  // issue, before its address handshake, and which burst a beat belongs to
  // is left open, so this allows more than AXI does. The slave is reset
  // with the design (section 7).
  logic [11:0] beats_owed;
  logic        beat;

  assign beat = read_valid & read_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      beats_owed <= '0;
    else
      beats_owed <= beats_owed
                    + (dut.burst_issue ? {9'd0, dut.burst_length} + 12'd1 : 12'd0)
                    - {11'd0, beat};
  end

  always_comb begin
    if (beat)
      assume (beats_owed != 12'd0);
  end

  // ==========================================================================
  // Mutant beside the design
  // ==========================================================================

  // The mutant holds bit 1 of descriptor_count - 1 at 0, which differs only
  // when the count is 0 or 3. Apart from an assertion, the count is read
  // only by assign_valid. The mutant's count follows the design's
  // assign_valid and queue_pop, so up to the first cycle in which the two
  // assign_valid differ both designs hold the same state, and that cycle is
  // the first in which any output can differ. The control mutant holds
  // bit 0 at 0 instead, which loses a descriptor when a tile leaves a full
  // queue.
  logic [1:0] mutant_count;
  logic [1:0] mutant_difference;
  logic [1:0] mutant_less;
  logic       mutant_assign;

  assign mutant_difference = mutant_count - 2'd1;

`ifdef CONTROL
  assign mutant_less = {mutant_difference[1], 1'b0};
`else
  assign mutant_less = {1'b0, mutant_difference[0]};
`endif

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      mutant_count <= '0;
    else if (assign_valid && !dut.queue_pop)
      mutant_count <= mutant_count + 2'd1;
    else if (dut.queue_pop && !assign_valid)
      mutant_count <= mutant_less;
  end

  assign mutant_assign = dut.frame_active & dut.configured & job_valid & ~dut.reading
                         & (mutant_count != 2'd2) & dut.found;

  // ==========================================================================
  // Same tiles as the design
  // ==========================================================================

  always_comb begin
    assert (mutant_assign == assign_valid);
  end

  // ==========================================================================
  // Beats of each tile
  // ==========================================================================

  // Each queue entry keeps the beats that the fill chain still counts before
  // it ends the tile, and the tile being read keeps the beats not yet
  // issued. Every beat owed or still to be issued falls within these, so
  // with the queue empty no beat is taken, no tile ends and no descriptor
  // leaves.
  localparam logic [2:0] CHAIN_FILL         = 3'd0;
  localparam logic [2:0] CHAIN_DESCRIPTOR_0 = 3'd1;
  localparam logic [2:0] CHAIN_DESCRIPTOR_1 = 3'd2;
  localparam logic [2:0] CHAIN_CONFIG_1     = 3'd4;

  logic [2:0] chain;
  logic [9:0] tile_left [2];
  logic [9:0] issue_left;
  logic [9:0] job_beats;
  logic [9:0] head_beats;

  // (rows + 1) x (pair_max + 1)
  function automatic logic [9:0] beats_of(input logic [5:0] rows, input logic [2:0] pair_max);
    logic [9:0] pairs;

    pairs = {7'd0, pair_max} + 10'd1;
    return {4'd0, rows} * pairs + pairs;
  endfunction

  assign chain      = dut.chain_state;
  assign job_beats  = beats_of(job_height_max, job_width_max[5:3]);
  assign head_beats = beats_of(dut.head_height, dut.head_width[5:3]);

  // A frame start sends the chain to its configuration flits from any state.
  // One that comes with a tile's last beat or its first descriptor flit drops
  // the descriptor and the pop, so the count stays one above the tiles still
  // owed beats and the chain counts the head entry's box once more.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_left[0] <= '0;
      tile_left[1] <= '0;
      issue_left   <= '0;
    end else begin
      if (beat)
        tile_left[dut.queue_read] <= tile_left[dut.queue_read] - 10'd1;
      if (frame_start && (chain == CHAIN_DESCRIPTOR_0 || (chain == CHAIN_FILL && dut.tile_last)))
        tile_left[dut.queue_read] <= head_beats;
      if (assign_valid)
        tile_left[dut.queue_write] <= job_beats;

      if (assign_valid)
        issue_left <= job_beats;
      else if (dut.burst_issue)
        issue_left <= issue_left - {7'd0, dut.burst_length} - 10'd1;
    end
  end

  // ==========================================================================
  // Invariants of the queue and the reads
  // ==========================================================================

  logic        describing;
  logic [1:0]  count;
  logic        head;
  logic        second;
  logic [9:0]  head_left;
  logic [9:0]  second_left;
  logic [9:0]  reading_left;
  logic [11:0] queued_left;

  assign describing = (chain == CHAIN_DESCRIPTOR_0) | (chain == CHAIN_DESCRIPTOR_1);
  assign count      = dut.descriptor_count;
  assign head       = dut.queue_read;
  assign second     = ~dut.queue_read;

  // beats left by the chain's row and pair, by the second entry's box, and
  // by the read side's row count and burst
  assign head_left    = beats_of(dut.head_height - dut.row, dut.head_width[5:3]) - {7'd0, dut.pair};
  assign second_left  = beats_of(dut.queue_height[second], dut.queue_width[second][5:3]);
  assign reading_left = beats_of(dut.rows_left, dut.pair_max)
                        - (dut.second_burst ? {7'd0, dut.pair_max} - {7'd0, dut.second_length} : 10'd0);

  assign queued_left = (count != 2'd0 ? {2'd0, tile_left[head]} : 12'd0)
                       + (count == 2'd2 ? {2'd0, tile_left[second]} : 12'd0);

`ifndef CONTROL
  always_comb begin
    assert (mutant_count == count);
    assert (count != 2'd3);
    assert (chain <= CHAIN_CONFIG_1);
    assert (dut.queue_write == (head ^ count[0]));
    if (dut.read_ready)
      assert (chain == CHAIN_FILL);
    if (describing)
      assert (count != 2'd0 && tile_left[head] == 10'd0);
    if (describing || count == 2'd0)
      assert (dut.row == 6'd0 && dut.pair == 3'd0);
    else
      assert (dut.row <= dut.head_height && dut.pair <= dut.head_width[5:3]
              && tile_left[head] == head_left);
    if (count == 2'd2)
      assert (tile_left[second] == second_left);
    if (dut.reading)
      assert (issue_left == reading_left);
    else
      assert (issue_left == 10'd0);
    assert ({1'b0, beats_owed} + {2'd0, issue_left} <= {1'b0, queued_left});
  end
`endif

endmodule
