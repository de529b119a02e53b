// ============================================================================
// output_tags.sv: output stage word tags held valid, proof wrapper
// ============================================================================

module output_tags (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_start,
  input  logic [11:0] dst_stride,
  input  logic [31:0] west_res_data,
  input  logic        west_res_valid,
  input  logic        west_res_last,
  input  logic        west_res_source,
  input  logic [31:0] east_res_data,
  input  logic        east_res_valid,
  input  logic        east_res_last,
  input  logic        east_res_source,
  input  logic        assign_valid,
  input  logic [2:0]  assign_slot,
  input  logic [27:0] assign_destination,
  input  logic [31:0] staging_read_data,
  input  logic        axi_awready,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid
);

  // Every input is free, so the stage's own assertions, which rely on its
  // neighbours' rules, are switched off.
  logic        check_enable = 1'b0;
  logic        west_res_credit;
  logic        east_res_credit;
  logic [7:0]  slot_busy;
  logic        half_free;
  logic [1:0]  half_free_part;
  logic        half_free_half;
  logic [15:0] tiles_written;
  logic [7:0]  write_errors;
  logic        staging_write_enable;
  logic [8:0]  staging_write_address;
  logic [31:0] staging_write_data;
  logic        staging_read_enable;
  logic [8:0]  staging_read_address;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic        axi_awvalid;
  logic [63:0] axi_wdata;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;

  dwe_top_output dut (.*);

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
  // Mutants beside the design
  // ==========================================================================

  // access_valid stuck at 1 makes array_valid 1 from the second cycle after
  // reset, and array_valid stuck at 1 makes data_valid 1 from the first.
  // Both reach the rest of the stage only through data_valid, whose two
  // loads are the low-word capture and beat_push. The control mutant holds
  // access_valid at 0 instead, which loses every beat.
`ifdef CONTROL
  localparam logic ACCESS_MUTANT = 1'b0;
`else
  localparam logic ACCESS_MUTANT = 1'b1;
`endif

  logic        access_array_valid;
  logic        access_data_valid;
  logic        array_data_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_array_valid <= 1'b0;
      access_data_valid  <= 1'b0;
      array_data_valid   <= 1'b0;
    end else begin
      access_array_valid <= ACCESS_MUTANT;
      access_data_valid  <= access_array_valid;
      array_data_valid   <= 1'b1;
    end
  end

  logic [31:0] access_low_word;
  logic [31:0] array_low_word;
  logic        access_push;
  logic        array_push;

  always_ff @(posedge clk) begin
    if (access_data_valid && !dut.data_word[0])
      access_low_word <= dut.staged;
    if (array_data_valid && !dut.data_word[0])
      array_low_word <= dut.staged;
  end

  assign access_push = access_data_valid & dut.data_word[0];
  assign array_push  = array_data_valid & dut.data_word[0];

  // ==========================================================================
  // Same beats as the design
  // ==========================================================================

  always_comb begin
    assert (access_push == dut.beat_push);
    assert (array_push == dut.beat_push);
    if (dut.beat_push) begin
      assert (access_low_word == dut.low_word);
      assert (array_low_word == dut.low_word);
    end
  end

  // ==========================================================================
  // Invariants of the read pipeline
  // ==========================================================================

  // An odd word is read in the cycle after its even partner, so each odd tag
  // follows a valid even tag one stage ahead.
  always_comb begin
    if (dut.read_word[0])
      assert (dut.read_active && dut.access_valid && !dut.access_word[0]);
    if (dut.access_word[0])
      assert (dut.access_valid && dut.array_valid && !dut.array_word[0]);
    if (dut.array_word[0])
      assert (dut.array_valid && dut.data_valid && !dut.data_word[0]);
    if (dut.data_word[0])
      assert (dut.data_valid);
  end

  // The control mutant is judged by the beats alone
`ifndef CONTROL
  always_comb begin
    if (dut.array_valid)
      assert (access_array_valid);
    if (dut.data_valid)
      assert (access_data_valid);
  end
`endif

endmodule
