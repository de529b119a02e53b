// ============================================================================
// dwe_top_status.sv: status packet sender
// ============================================================================

module dwe_top_status (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic        error_valid,
  input  logic [2:0]  error_code,
  input  logic [15:0] error_detail,

  input  logic        frame_done,
  input  logic [15:0] tiles_written,
  input  logic [15:0] tiles_cut,
  input  logic [7:0]  write_errors,
  input  logic [7:0]  read_errors,

  output logic        status_busy,
  output logic        frame_done_sent,

  output logic [31:0] sts_tdata,
  output logic        sts_tvalid,
  input  logic        sts_tready,
  output logic        sts_tlast
);

  localparam logic [7:0] TYPE_FRAME_DONE = 8'h81;
  localparam logic [7:0] TYPE_ERROR      = 8'h82;

  // --------------------------------------------------------------------------
  // Pending events
  // --------------------------------------------------------------------------

  logic        error_pending;
  logic [2:0]  pending_code;
  logic [15:0] pending_detail;
  logic        done_pending;
  logic        done_first;
  logic [1:0]  done_word;
  logic        sending_done;
  logic [15:0] frame_number;
  logic [15:0] frame_number_next;

  logic        output_free;
  logic        load_error;
  logic        load_done;

  assign output_free = ~sts_tvalid | sts_tready;
  assign load_error  = output_free & (done_word == 2'd0) & error_pending & (~done_pending | ~done_first);
  assign load_done   = output_free & (done_word == 2'd0) & done_pending & ~load_error;

  assign status_busy     = error_pending | done_pending | sts_tvalid;
  assign frame_done_sent = sts_tvalid & sts_tready & sts_tlast & sending_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_pending  <= 1'b0;
      pending_code   <= '0;
      pending_detail <= '0;
      done_pending   <= 1'b0;
      done_first     <= 1'b0;
    end else begin
      if (error_valid) begin
        error_pending  <= 1'b1;
        pending_code   <= error_code;
        pending_detail <= error_detail;
      end else if (load_error) begin
        error_pending <= 1'b0;
      end
      if (frame_done) begin
        done_pending <= 1'b1;
        done_first   <= ~error_pending & ~error_valid;
      end else if (load_done) begin
        done_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame number
  // --------------------------------------------------------------------------

  // The increment is formed a cycle ahead, so that the late sts_tready only
  // enables the load. Frame-done packets are three words apart at least.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      frame_number_next <= 16'd1;
    else
      frame_number_next <= frame_number + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sts_tdata    <= '0;
      sts_tvalid   <= 1'b0;
      sts_tlast    <= 1'b0;
      done_word    <= '0;
      sending_done <= 1'b0;
      frame_number <= '0;
    end else begin
      if (frame_done_sent)
        frame_number <= frame_number_next;
      if (output_free) begin
        if (done_word == 2'd1) begin
          sts_tdata  <= {tiles_cut, tiles_written};
          sts_tvalid <= 1'b1;
          sts_tlast  <= 1'b0;
          done_word  <= 2'd2;
        end else if (done_word == 2'd2) begin
          sts_tdata  <= {16'd0, read_errors, write_errors};
          sts_tvalid <= 1'b1;
          sts_tlast  <= 1'b1;
          done_word  <= 2'd0;
        end else if (load_error) begin
          sts_tdata    <= {TYPE_ERROR, 5'd0, pending_code, pending_detail};
          sts_tvalid   <= 1'b1;
          sts_tlast    <= 1'b1;
          sending_done <= 1'b0;
        end else if (load_done) begin
          sts_tdata    <= {TYPE_FRAME_DONE, 8'd0, frame_number};
          sts_tvalid   <= 1'b1;
          sts_tlast    <= 1'b0;
          done_word    <= 2'd1;
          sending_done <= 1'b1;
        end else begin
          sts_tvalid <= 1'b0;
          sts_tlast  <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(error_valid && error_pending));
      assert (!(frame_done && done_pending));
    end
  end

endmodule
