// ============================================================================
// dwe_top_decoder.sv: command decoder, registers and working set
// ============================================================================

module dwe_top_decoder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  output logic        cmd_tready,
  input  logic        cmd_tlast,

  input  logic        status_busy,
  input  logic        frame_done_sent,
  output logic        error_valid,
  output logic [2:0]  error_code,
  output logic [15:0] error_detail,

  output logic        mesh_write_enable,
  output logic [7:0]  mesh_write_address,
  output logic [31:0] mesh_write_data,

  input  logic        tile_row_read,
  output logic        mesh_rows_ready,
  output logic        frame_start,

  output logic [28:0] src_base,
  output logic [12:0] src_stride,
  output logic [11:0] src_width_max,
  output logic [11:0] src_height_max,
  output logic [27:0] dst_base,
  output logic [11:0] dst_stride,
  output logic [6:0]  tile_column_max,
  output logic [7:0]  tile_row_max,
  output logic [3:0]  part_enable,
  output logic        mesh_signed
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [7:0] TYPE_REGISTER    = 8'h01;
  localparam logic [7:0] TYPE_MESH_ROW    = 8'h02;
  localparam logic [7:0] TYPE_FRAME_START = 8'h03;

  localparam logic [2:0] ERROR_TYPE       = 3'd1;
  localparam logic [2:0] ERROR_LENGTH     = 3'd2;
  localparam logic [2:0] ERROR_INDEX      = 3'd3;
  localparam logic [2:0] ERROR_MESH_ROW   = 3'd4;
  localparam logic [2:0] ERROR_ROWS       = 3'd5;
  localparam logic [2:0] ERROR_RULE       = 3'd6;
  localparam logic [2:0] ERROR_POINTS     = 3'd7;

  // reset values break the stride and size rules
  localparam logic [6:0] RESET_FAULTS     = 7'b0110110;

  typedef enum logic [1:0] {
    PACKET_HEADER,
    PACKET_VALUE,
    PACKET_POINTS,
    PACKET_DISCARD
  } packet_state_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The word on the bus is registered in every cycle. A word that was offered
  // but not taken is still on the bus in the next cycle, so its copy here
  // decides whether to accept it without a path from cmd_tdata to cmd_tready.
  logic        input_valid;
  logic        input_taken;
  logic [31:0] input_word;
  logic        input_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_taken <= 1'b0;
      input_word  <= '0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= cmd_tvalid;
      input_taken <= cmd_tvalid & cmd_tready;
      input_word  <= cmd_tdata;
      input_last  <= cmd_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Packet and frame state
  // --------------------------------------------------------------------------

  packet_state_t packet_state;
  logic [7:0]    register_index;
  logic [2:0]    discard_code;
  logic [15:0]   discard_detail;
  logic [7:0]    point_count;
  logic [7:0]    point_address;
  logic          frame_running;
  logic [8:0]    rows_received;
  logic [1:0]    rows_buffered;
  logic [1:0]    row_slot;
  logic [6:0]    register_faults;
  logic [6:0]    rule_faults;

  logic [7:0]    word_type;
  logic [8:0]    rows_expected;
  logic [7:0]    points_expected;
  logic          rows_missing;
  logic          ring_full;
  logic          header_open;
  logic          blind_ok;
  logic          peek_ok;
  logic          peek_hold;

  assign word_type       = input_word[31:24];
  assign rows_expected   = {1'b0, tile_row_max} + 9'd2;
  assign points_expected = {1'b0, tile_column_max} + 8'd2;
  assign rows_missing    = rows_received != rows_expected;
  assign ring_full       = rows_buffered == 2'd3;
  assign mesh_rows_ready = rows_buffered[1];

  // any header may be taken unseen
  assign header_open = ~frame_running | (rows_missing & ~ring_full);

  // unseen word, mid-packet or a header in an open state
  always_comb begin
    if (input_taken)
      blind_ok = ~input_last & ~status_busy;
    else if (input_valid)
      blind_ok = 1'b0;
    else
      blind_ok = ~status_busy & ((packet_state != PACKET_HEADER) | header_open);
  end

  // seen word, with mesh row pacing, frame start hold and status wait
  always_comb begin
    peek_hold = 1'b0;
    if (packet_state == PACKET_HEADER) begin
      if (word_type == TYPE_MESH_ROW)
        peek_hold = frame_running & rows_missing & ring_full;
      else if (word_type == TYPE_FRAME_START)
        peek_hold = frame_running & ~rows_missing;
    end
    peek_ok = input_valid & ~input_taken & ~peek_hold & (~input_last | ~status_busy);
  end

  assign cmd_tready = reset_n & (blind_ok | peek_ok);

  // --------------------------------------------------------------------------
  // Word processing
  // --------------------------------------------------------------------------

  logic [7:0] point_count_next;
  logic       point_write;
  logic       row_done;
  logic       start_accepted;
  logic       register_write;

  assign point_count_next = (point_count == 8'hFF) ? 8'hFF : point_count + 8'd1;
  assign point_write      = input_taken & (packet_state == PACKET_POINTS) & (point_count < points_expected);

  always_comb begin
    error_valid    = 1'b0;
    error_code     = ERROR_TYPE;
    error_detail   = input_word[31:16];
    row_done       = 1'b0;
    start_accepted = 1'b0;
    register_write = 1'b0;

    if (input_taken && input_last) begin
      case (packet_state)
        PACKET_HEADER: begin
          case (word_type)
            TYPE_REGISTER: begin
              error_valid = 1'b1;
              error_code  = ERROR_LENGTH;
            end
            TYPE_MESH_ROW: begin
              error_valid  = 1'b1;
              error_detail = {7'd0, rows_received};
              if (frame_running && rows_missing) begin
                error_code   = ERROR_POINTS;
                error_detail = 16'd0;
                row_done     = 1'b1;
              end else begin
                error_code   = ERROR_MESH_ROW;
              end
            end
            TYPE_FRAME_START: begin
              if (frame_running) begin
                error_valid  = 1'b1;
                error_code   = ERROR_ROWS;
                error_detail = {7'd0, rows_received};
              end else if (rule_faults != 7'd0) begin
                error_valid  = 1'b1;
                error_code   = ERROR_RULE;
                error_detail = {9'd0, rule_faults};
              end else begin
                start_accepted = 1'b1;
              end
            end
            default: begin
              error_valid = 1'b1;
            end
          endcase
        end
        PACKET_VALUE: begin
          if (register_index > 8'd7) begin
            error_valid  = 1'b1;
            error_code   = ERROR_INDEX;
            error_detail = {8'd0, register_index};
          end else begin
            register_write = 1'b1;
          end
        end
        PACKET_POINTS: begin
          row_done = 1'b1;
          if (point_count_next != points_expected) begin
            error_valid  = 1'b1;
            error_code   = ERROR_POINTS;
            error_detail = {8'd0, point_count_next};
          end
        end
        default: begin
          error_valid  = 1'b1;
          error_code   = discard_code;
          error_detail = discard_detail;
        end
      endcase
    end
  end

  // packet state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packet_state   <= PACKET_HEADER;
      register_index <= '0;
      discard_code   <= ERROR_TYPE;
      discard_detail <= '0;
      point_count    <= '0;
      point_address  <= '0;
    end else if (input_taken) begin
      if (input_last) begin
        packet_state <= PACKET_HEADER;
      end else begin
        case (packet_state)
          PACKET_HEADER: begin
            discard_detail <= input_word[31:16];
            register_index <= input_word[7:0];
            point_count    <= '0;
            case (row_slot)
              2'd0:    point_address <= 8'd0;
              2'd1:    point_address <= 8'd81;
              default: point_address <= 8'd162;
            endcase
            case (word_type)
              TYPE_REGISTER: begin
                packet_state <= PACKET_VALUE;
                discard_code <= ERROR_LENGTH;
              end
              TYPE_MESH_ROW: begin
                if (frame_running && rows_missing) begin
                  packet_state <= PACKET_POINTS;
                end else begin
                  packet_state   <= PACKET_DISCARD;
                  discard_code   <= ERROR_MESH_ROW;
                  discard_detail <= {7'd0, rows_received};
                end
              end
              TYPE_FRAME_START: begin
                packet_state <= PACKET_DISCARD;
                discard_code <= ERROR_LENGTH;
              end
              default: begin
                packet_state <= PACKET_DISCARD;
                discard_code <= ERROR_TYPE;
              end
            endcase
          end
          PACKET_VALUE: begin
            packet_state <= PACKET_DISCARD;
          end
          PACKET_POINTS: begin
            point_count   <= point_count_next;
            point_address <= point_address + 8'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // mesh SRAM write port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mesh_write_enable  <= 1'b0;
      mesh_write_address <= '0;
      mesh_write_data    <= '0;
    end else begin
      mesh_write_enable <= point_write;
      if (point_write) begin
        mesh_write_address <= point_address;
        mesh_write_data    <= input_word;
      end
    end
  end

  // frame and mesh row counts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_running <= 1'b0;
      frame_start   <= 1'b0;
      rows_received <= '0;
      rows_buffered <= '0;
      row_slot      <= '0;
    end else begin
      frame_start <= start_accepted;
      if (start_accepted) begin
        frame_running <= 1'b1;
        rows_received <= '0;
        rows_buffered <= '0;
        row_slot      <= '0;
      end else begin
        if (frame_done_sent)
          frame_running <= 1'b0;
        if (row_done) begin
          rows_received <= rows_received + 9'd1;
          row_slot      <= (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
        end
        if (row_done && !tile_row_read)
          rows_buffered <= rows_buffered + 2'd1;
        else if (tile_row_read && !row_done)
          rows_buffered <= rows_buffered - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [28:0] src_base_register;
  logic [12:0] src_stride_register;
  logic [11:0] src_width_register;
  logic [11:0] src_height_register;
  logic [27:0] dst_base_register;
  logic [11:0] dst_stride_register;
  logic [6:0]  tile_column_register;
  logic [7:0]  tile_row_register;
  logic [3:0]  part_enable_register;
  logic        mesh_format_register;

  logic [15:0] value_low;
  logic [15:0] value_high;
  logic        source_size_fault;
  logic        output_size_fault;

  assign value_low  = input_word[15:0];
  assign value_high = input_word[31:16];

  assign source_size_fault = (value_low == 16'd0) | (value_low > 16'd4096) |
                             (value_high == 16'd0) | (value_high > 16'd4096);
  assign output_size_fault = (value_low[3:0] != 4'd0) | (value_low < 16'd16) | (value_low > 16'd1280) |
                             (value_high[3:0] != 4'd0) | (value_high < 16'd16) | (value_high > 16'd4096);

  // Each value is stored in the form the datapath uses, with its rule result
  // kept beside it, so that a frame start only copies.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      src_base_register    <= '0;
      src_stride_register  <= '0;
      src_width_register   <= '0;
      src_height_register  <= '0;
      dst_base_register    <= '0;
      dst_stride_register  <= '0;
      tile_column_register <= '0;
      tile_row_register    <= '0;
      part_enable_register <= 4'hF;
      mesh_format_register <= 1'b0;
      register_faults      <= RESET_FAULTS;
    end else if (register_write) begin
      case (register_index[2:0])
        3'd0: begin
          src_base_register  <= input_word[31:3];
          register_faults[0] <= input_word[2:0] != 3'd0;
        end
        3'd1: begin
          src_stride_register <= input_word[15:3];
          register_faults[1]  <= (input_word[2:0] != 3'd0) | (input_word[15:3] == 13'd0);
        end
        3'd2: begin
          src_width_register  <= value_low[11:0] - 12'd1;
          src_height_register <= value_high[11:0] - 12'd1;
          register_faults[2]  <= source_size_fault;
        end
        3'd3: begin
          dst_base_register  <= input_word[31:4];
          register_faults[3] <= input_word[3:0] != 4'd0;
        end
        3'd4: begin
          dst_stride_register <= input_word[15:4];
          register_faults[4]  <= (input_word[3:0] != 4'd0) | (input_word[15:4] == 12'd0);
        end
        3'd5: begin
          tile_column_register <= value_low[10:4] - 7'd1;
          tile_row_register    <= value_high[11:4] - 8'd1;
          register_faults[5]   <= output_size_fault;
        end
        3'd6: begin
          part_enable_register <= input_word[3:0];
          register_faults[6]   <= input_word[3:0] == 4'd0;
        end
        default: begin
          mesh_format_register <= input_word[0];
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Rules that join two registers
  // --------------------------------------------------------------------------

  // DST_STRIDE must be at least the OUT_SIZE width (release 1.3.1). Both are
  // read in the form stored above: the stride in 16-byte units (its low bits
  // dropped) and the width in tiles less one, so the stride is short when its
  // units do not exceed that count. An OUT_SIZE that breaks its own rule
  // gives no width to compare with, and then only bit 5 reports it. The rule
  // is judged from the registers at each frame start, so it holds in either
  // write order and for a frame start two cycles after a write's value word,
  // the earliest that is accepted.
  logic stride_short;

  assign stride_short = ~register_faults[5] & (dst_stride_register <= {5'd0, tile_column_register});
  assign rule_faults  = register_faults | {2'b00, stride_short, 4'b0000};

  // --------------------------------------------------------------------------
  // Working set
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      src_base        <= '0;
      src_stride      <= '0;
      src_width_max   <= '0;
      src_height_max  <= '0;
      dst_base        <= '0;
      dst_stride      <= '0;
      tile_column_max <= '0;
      tile_row_max    <= '0;
      part_enable     <= '0;
      mesh_signed     <= 1'b0;
    end else if (start_accepted) begin
      src_base        <= src_base_register;
      src_stride      <= src_stride_register;
      src_width_max   <= src_width_register;
      src_height_max  <= src_height_register;
      dst_base        <= dst_base_register;
      dst_stride      <= dst_stride_register;
      tile_column_max <= tile_column_register;
      tile_row_max    <= tile_row_register;
      part_enable     <= part_enable_register;
      mesh_signed     <= mesh_format_register;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(row_done && ring_full && !tile_row_read));
      assert (!(tile_row_read && rows_buffered == 2'd0));
    end
  end

endmodule
