// ============================================================================
// dwe_top_output.sv: result receive, staging and tile writes
// ============================================================================

module dwe_top_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic        frame_start,
  input  logic [11:0] dst_stride,

  input  logic [31:0] west_res_data,
  input  logic        west_res_valid,
  input  logic        west_res_last,
  input  logic        west_res_source,
  output logic        west_res_credit,
  input  logic [31:0] east_res_data,
  input  logic        east_res_valid,
  input  logic        east_res_last,
  input  logic        east_res_source,
  output logic        east_res_credit,

  input  logic        assign_valid,
  input  logic [2:0]  assign_slot,
  input  logic [27:0] assign_destination,
  output logic [7:0]  slot_busy,
  output logic        half_free,
  output logic [1:0]  half_free_part,
  output logic        half_free_half,

  output logic [15:0] tiles_written,
  output logic [7:0]  write_errors,

  output logic        staging_write_enable,
  output logic [8:0]  staging_write_address,
  output logic [31:0] staging_write_data,
  output logic        staging_read_enable,
  output logic [8:0]  staging_read_address,
  input  logic [31:0] staging_read_data,

  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready
);

  // --------------------------------------------------------------------------
  // Result input registers, no logic before them
  // --------------------------------------------------------------------------

  logic [31:0] west_data;
  logic        west_valid;
  logic        west_last;
  logic        west_source;
  logic [31:0] east_data;
  logic        east_valid;
  logic        east_last;
  logic        east_source;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_data   <= '0;
      west_valid  <= 1'b0;
      west_last   <= 1'b0;
      west_source <= 1'b0;
      east_data   <= '0;
      east_valid  <= 1'b0;
      east_last   <= 1'b0;
      east_source <= 1'b0;
    end else begin
      west_data   <= west_res_data;
      west_valid  <= west_res_valid;
      west_last   <= west_res_last;
      west_source <= west_res_source;
      east_data   <= east_res_data;
      east_valid  <= east_res_valid;
      east_last   <= east_res_last;
      east_source <= east_res_source;
    end
  end

  // --------------------------------------------------------------------------
  // Receive buffers
  // --------------------------------------------------------------------------

  // Four words a side. The sender's four credits keep the input register and
  // the buffer together at four words or fewer.
  logic [33:0] west_buffer [4];
  logic [33:0] east_buffer [4];
  logic [1:0]  west_write;
  logic [1:0]  west_read;
  logic [2:0]  west_count;
  logic [1:0]  east_write;
  logic [1:0]  east_read;
  logic [2:0]  east_count;
  logic        west_pop;
  logic        east_pop;
  logic        east_went_last;

  always_ff @(posedge clk) begin
    if (west_valid)
      west_buffer[west_write] <= {west_source, west_last, west_data};
    if (east_valid)
      east_buffer[east_write] <= {east_source, east_last, east_data};
  end

  // the side that did not write last goes first
  assign east_pop = (east_count != 3'd0) & ((west_count == 3'd0) | ~east_went_last);
  assign west_pop = (west_count != 3'd0) & ~east_pop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_write      <= '0;
      west_read       <= '0;
      west_count      <= '0;
      east_write      <= '0;
      east_read       <= '0;
      east_count      <= '0;
      east_went_last  <= 1'b0;
      west_res_credit <= 1'b0;
      east_res_credit <= 1'b0;
    end else begin
      west_res_credit <= west_pop;
      east_res_credit <= east_pop;
      if (west_valid)
        west_write <= west_write + 2'd1;
      if (east_valid)
        east_write <= east_write + 2'd1;
      if (west_pop)
        west_read <= west_read + 2'd1;
      if (east_pop)
        east_read <= east_read + 2'd1;
      if (west_valid && !west_pop)
        west_count <= west_count + 3'd1;
      else if (west_pop && !west_valid)
        west_count <= west_count - 3'd1;
      if (east_valid && !east_pop)
        east_count <= east_count + 3'd1;
      else if (east_pop && !east_valid)
        east_count <= east_count - 3'd1;
      if (west_pop || east_pop)
        east_went_last <= east_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Staging writes
  // --------------------------------------------------------------------------

  // Partition p: 0 u_part_w1, 1 u_part_w0, 2 u_part_e0, 3 u_part_e1.
  // Slot 2p + half holds 64 words at address {p, half, word}.
  logic [33:0] popped;
  logic [1:0]  popped_part;
  logic        popped_last;
  logic [5:0]  word_count [4];
  logic [3:0]  result_half;
  logic [7:0]  slot_full;

  assign popped      = east_pop ? east_buffer[east_read] : west_buffer[west_read];
  assign popped_part = east_pop ? {1'b1, popped[33]} : {1'b0, ~popped[33]};
  assign popped_last = popped[32];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staging_write_enable  <= 1'b0;
      staging_write_address <= '0;
      staging_write_data    <= '0;
      for (int p = 0; p < 4; p++) begin
        word_count[p] <= '0;
      end
      result_half    <= '0;
      half_free      <= 1'b0;
      half_free_part <= '0;
      half_free_half <= 1'b0;
    end else begin
      staging_write_enable <= west_pop | east_pop;
      half_free            <= 1'b0;
      if (west_pop || east_pop) begin
        staging_write_address   <= {popped_part, result_half[popped_part], word_count[popped_part]};
        staging_write_data      <= popped[31:0];
        word_count[popped_part] <= popped_last ? 6'd0 : word_count[popped_part] + 6'd1;
        if (popped_last) begin
          result_half[popped_part] <= ~result_half[popped_part];
          half_free                <= 1'b1;
          half_free_part           <= popped_part;
          half_free_half           <= result_half[popped_part];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic [27:0] slot_destination [8];
  logic        writer_busy;
  logic        writer_start;
  logic [2:0]  start_slot;
  logic        start_found;
  logic        slot_release;
  logic [2:0]  release_slot;

  always_ff @(posedge clk) begin
    if (assign_valid)
      slot_destination[assign_slot] <= assign_destination;
  end

  // lowest full slot first, since a slot refills only after 512 cycles of work
  always_comb begin
    start_found = 1'b0;
    start_slot  = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (slot_full[slot]) begin
        start_found = 1'b1;
        start_slot  = 3'(slot);
      end
    end
  end

  assign writer_start = ~writer_busy & start_found;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      if (assign_valid)
        slot_busy[assign_slot] <= 1'b1;
      if (slot_release)
        slot_busy[release_slot] <= 1'b0;
      if (half_free)
        slot_full[{half_free_part, half_free_half}] <= 1'b1;
      if (writer_start)
        slot_full[start_slot] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write addresses
  // --------------------------------------------------------------------------

  logic        address_active;
  logic [3:0]  address_count;
  logic [27:0] row_destination;
  logic        address_issue;

  assign address_issue = address_active & (~axi_awvalid | axi_awready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_active  <= 1'b0;
      address_count   <= '0;
      row_destination <= '0;
      axi_awvalid     <= 1'b0;
      axi_awaddr      <= '0;
    end else begin
      if (writer_start) begin
        address_active  <= 1'b1;
        address_count   <= '0;
        row_destination <= slot_destination[start_slot];
      end else if (address_issue) begin
        address_active  <= address_count != 4'd15;
        address_count   <= address_count + 4'd1;
        row_destination <= row_destination + {16'd0, dst_stride};
      end
      if (address_issue) begin
        axi_awvalid <= 1'b1;
        axi_awaddr  <= {row_destination, 4'd0};
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  assign axi_awlen = 8'd1;

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  // Two staging words make one beat. A beat's place in the output buffer is
  // reserved when its first word is read, because the SRAM pipeline cannot
  // stall. Three places keep up one beat every two cycles.
  logic       read_active;
  logic [2:0] read_slot;
  logic [5:0] read_word;
  logic [1:0] reserved;
  logic       read_issue;
  logic       beat_reserve;
  logic       beat_leave;

  assign beat_reserve = read_active & ~read_word[0] & (reserved != 2'd3);
  assign read_issue   = beat_reserve | (read_active & read_word[0]);
  assign beat_leave   = axi_wvalid & axi_wready;
  assign writer_busy  = address_active | read_active;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_active          <= 1'b0;
      read_slot            <= '0;
      read_word            <= '0;
      reserved             <= '0;
      staging_read_enable  <= 1'b0;
      staging_read_address <= '0;
    end else begin
      staging_read_enable <= read_issue;
      if (read_issue)
        staging_read_address <= {read_slot, read_word};
      if (writer_start) begin
        read_active <= 1'b1;
        read_slot   <= start_slot;
        read_word   <= '0;
      end else if (read_issue) begin
        read_active <= read_word != 6'd63;
        read_word   <= read_word + 6'd1;
      end
      if (beat_reserve && !beat_leave)
        reserved <= reserved + 2'd1;
      else if (beat_leave && !beat_reserve)
        reserved <= reserved - 2'd1;
    end
  end

  // word tags beside the read pipeline
  logic       access_valid;
  logic [1:0] access_word;
  logic       array_valid;
  logic [1:0] array_word;
  logic       data_valid;
  logic [1:0] data_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      access_word  <= '0;
      array_valid  <= 1'b0;
      array_word   <= '0;
      data_valid   <= 1'b0;
      data_word    <= '0;
    end else begin
      access_valid <= read_issue;
      access_word  <= read_word[1:0];
      array_valid  <= access_valid;
      array_word   <= access_word;
      data_valid   <= array_valid;
      data_word    <= array_word;
    end
  end

  // read data capture, no logic before it
  logic [31:0] staged;
  logic [31:0] low_word;

  always_ff @(posedge clk) begin
    staged <= staging_read_data;
    if (data_valid && !data_word[0])
      low_word <= staged;
  end

  // beat buffer ahead of the W register
  logic [64:0] beat_buffer [2];
  logic        beat_write;
  logic        beat_read;
  logic [1:0]  beat_count;
  logic        beat_push;
  logic        beat_pop;

  assign beat_push = data_valid & data_word[0];
  assign beat_pop  = (beat_count != 2'd0) & (~axi_wvalid | axi_wready);

  always_ff @(posedge clk) begin
    if (beat_push)
      beat_buffer[beat_write] <= {data_word[1], staged, low_word};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_write <= 1'b0;
      beat_read  <= 1'b0;
      beat_count <= '0;
      axi_wvalid <= 1'b0;
      axi_wdata  <= '0;
      axi_wlast  <= 1'b0;
    end else begin
      if (beat_push)
        beat_write <= ~beat_write;
      if (beat_pop)
        beat_read <= ~beat_read;
      if (beat_push && !beat_pop)
        beat_count <= beat_count + 2'd1;
      else if (beat_pop && !beat_push)
        beat_count <= beat_count - 2'd1;
      if (beat_pop) begin
        axi_wvalid <= 1'b1;
        axi_wlast  <= beat_buffer[beat_read][64];
        axi_wdata  <= beat_buffer[beat_read][63:0];
      end else if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  // Responses return in order, so the slots wait in the order they started.
  logic [2:0] response_fifo [8];
  logic [2:0] response_write;
  logic [2:0] response_read;
  logic [3:0] response_count;
  logic       response_taken;

  assign response_taken = axi_bvalid & axi_bready;
  assign slot_release   = response_taken & (response_count == 4'd15);
  assign release_slot   = response_fifo[response_read];

  always_ff @(posedge clk) begin
    if (writer_start)
      response_fifo[response_write] <= start_slot;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_bready     <= 1'b0;
      response_write <= '0;
      response_read  <= '0;
      response_count <= '0;
      tiles_written  <= '0;
      write_errors   <= '0;
    end else begin
      axi_bready <= 1'b1;
      if (writer_start)
        response_write <= response_write + 3'd1;
      if (response_taken)
        response_count <= response_count + 4'd1;
      if (slot_release)
        response_read <= response_read + 3'd1;
      if (frame_start) begin
        tiles_written <= '0;
        write_errors  <= '0;
      end else begin
        if (slot_release)
          tiles_written <= tiles_written + 16'd1;
        if (response_taken && axi_bresp != 2'b00 && write_errors != 8'hFF)
          write_errors <= write_errors + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(staging_write_enable && staging_read_enable && staging_write_address == staging_read_address));
      assert (west_count <= 3'd4);
      assert (east_count <= 3'd4);
      assert (!(west_valid && west_count == 3'd4 && !west_pop));
      assert (!(east_valid && east_count == 3'd4 && !east_pop));
      assert (!(assign_valid && slot_busy[assign_slot]));
      assert (!(half_free && !slot_busy[{half_free_part, half_free_half}]));
      assert (!(beat_push && beat_count == 2'd2 && !beat_pop));
    end
  end

endmodule
