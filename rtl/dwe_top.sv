// ============================================================================
// dwe_top.sv: Alfreton-DWE top level
// ============================================================================

module dwe_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  output logic        cmd_tready,
  input  logic        cmd_tlast,

  output logic [31:0] sts_tdata,
  output logic        sts_tvalid,
  input  logic        sts_tready,
  output logic        sts_tlast,

  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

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
  output logic        axi_bready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_n_sync;
  logic reset_n;
  logic reset_n_w1;
  logic reset_n_w0;
  logic reset_n_e0;
  logic reset_n_e1;

  dwe_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .reset_n (reset_n_sync)
  );

  // one distribution register for the top and one for each partition, so
  // that every register leaves reset on the same edge
  dwe_reset_register u_reset_top (
    .clk         (clk),
    .reset_n_in  (reset_n_sync),
    .scan_en     (scan_en),
    .reset_n_out (reset_n)
  );

  // Assertions start in the first cycle after reset, and stay off while the
  // reset state is unknown. The pin itself gates them too, because from a
  // random start a reset that is already low has no edge, and the registers
  // clear only on the first clock edge.
  logic checking;
  logic checking_registered;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      checking_registered <= 1'b0;
    else
      checking_registered <= 1'b1;
  end

  assign checking = checking_registered & rst_n;

  dwe_reset_register u_reset_w1 (
    .clk         (clk),
    .reset_n_in  (reset_n_sync),
    .scan_en     (scan_en),
    .reset_n_out (reset_n_w1)
  );

  dwe_reset_register u_reset_w0 (
    .clk         (clk),
    .reset_n_in  (reset_n_sync),
    .scan_en     (scan_en),
    .reset_n_out (reset_n_w0)
  );

  dwe_reset_register u_reset_e0 (
    .clk         (clk),
    .reset_n_in  (reset_n_sync),
    .scan_en     (scan_en),
    .reset_n_out (reset_n_e0)
  );

  dwe_reset_register u_reset_e1 (
    .clk         (clk),
    .reset_n_in  (reset_n_sync),
    .scan_en     (scan_en),
    .reset_n_out (reset_n_e1)
  );

  // --------------------------------------------------------------------------
  // Command decoder and status
  // --------------------------------------------------------------------------

  logic        status_busy;
  logic        frame_done_sent;
  logic        error_valid;
  logic [2:0]  error_code;
  logic [15:0] error_detail;
  logic        mesh_write_enable;
  logic [7:0]  mesh_write_address;
  logic [31:0] mesh_write_data;
  logic        tile_row_read;
  logic        mesh_rows_ready;
  logic        frame_start;
  logic [28:0] src_base;
  logic [12:0] src_stride;
  logic [11:0] src_width_max;
  logic [11:0] src_height_max;
  logic [27:0] dst_base;
  logic [11:0] dst_stride;
  logic [6:0]  tile_column_max;
  logic [7:0]  tile_row_max;
  logic [3:0]  part_enable;
  logic        mesh_signed;

  logic        frame_done;
  logic [15:0] tiles_written;
  logic [15:0] tiles_cut;
  logic [7:0]  write_errors;
  logic [7:0]  read_errors;

  dwe_top_decoder u_decoder (
    .clk                (clk),
    .reset_n            (reset_n),
    .check_enable       (checking),
    .cmd_tdata          (cmd_tdata),
    .cmd_tvalid         (cmd_tvalid),
    .cmd_tready         (cmd_tready),
    .cmd_tlast          (cmd_tlast),
    .status_busy        (status_busy),
    .frame_done_sent    (frame_done_sent),
    .error_valid        (error_valid),
    .error_code         (error_code),
    .error_detail       (error_detail),
    .mesh_write_enable  (mesh_write_enable),
    .mesh_write_address (mesh_write_address),
    .mesh_write_data    (mesh_write_data),
    .tile_row_read      (tile_row_read),
    .mesh_rows_ready    (mesh_rows_ready),
    .frame_start        (frame_start),
    .src_base           (src_base),
    .src_stride         (src_stride),
    .src_width_max      (src_width_max),
    .src_height_max     (src_height_max),
    .dst_base           (dst_base),
    .dst_stride         (dst_stride),
    .tile_column_max    (tile_column_max),
    .tile_row_max       (tile_row_max),
    .part_enable        (part_enable),
    .mesh_signed        (mesh_signed)
  );

  dwe_top_status u_status (
    .clk             (clk),
    .reset_n         (reset_n),
    .check_enable    (checking),
    .error_valid     (error_valid),
    .error_code      (error_code),
    .error_detail    (error_detail),
    .frame_done      (frame_done),
    .tiles_written   (tiles_written),
    .tiles_cut       (tiles_cut),
    .write_errors    (write_errors),
    .read_errors     (read_errors),
    .status_busy     (status_busy),
    .frame_done_sent (frame_done_sent),
    .sts_tdata       (sts_tdata),
    .sts_tvalid      (sts_tvalid),
    .sts_tready      (sts_tready),
    .sts_tlast       (sts_tlast)
  );

  // --------------------------------------------------------------------------
  // Mesh walker
  // --------------------------------------------------------------------------

  logic        mesh_read_enable;
  logic [7:0]  mesh_read_address;
  logic [31:0] mesh_read_data;
  logic        job_valid;
  logic        job_take;
  logic [28:0] job_source;
  logic [5:0]  job_width_max;
  logic [5:0]  job_height_max;
  logic [79:0] job_corners;
  logic [27:0] job_destination;
  logic        job_last;

  dwe_sram_2p256x32 u_mesh_ram (
    .clk           (clk),
    .write_enable  (mesh_write_enable),
    .write_address (mesh_write_address),
    .write_data    (mesh_write_data),
    .read_enable   (mesh_read_enable),
    .read_address  (mesh_read_address),
    .read_data     (mesh_read_data)
  );

  dwe_top_walker u_walker (
    .clk               (clk),
    .reset_n           (reset_n),
    .check_enable      (checking),
    .frame_start       (frame_start),
    .src_base          (src_base),
    .src_stride        (src_stride),
    .src_width_max     (src_width_max),
    .src_height_max    (src_height_max),
    .dst_base          (dst_base),
    .dst_stride        (dst_stride),
    .tile_column_max   (tile_column_max),
    .tile_row_max      (tile_row_max),
    .mesh_signed       (mesh_signed),
    .mesh_rows_ready   (mesh_rows_ready),
    .tile_row_read     (tile_row_read),
    .mesh_read_enable  (mesh_read_enable),
    .mesh_read_address (mesh_read_address),
    .mesh_read_data    (mesh_read_data),
    .job_valid         (job_valid),
    .job_take          (job_take),
    .job_source        (job_source),
    .job_width_max     (job_width_max),
    .job_height_max    (job_height_max),
    .job_corners       (job_corners),
    .job_destination   (job_destination),
    .job_last          (job_last),
    .tiles_cut         (tiles_cut)
  );

  // --------------------------------------------------------------------------
  // AXI read port
  // --------------------------------------------------------------------------

  // The R channel is registered at the pins. axi_rready comes from a register,
  // so a beat can still arrive in the cycle after the scheduler stalls. The
  // skid register holds that beat, and axi_rready stays low until it drains.
  logic        read_valid;
  logic [63:0] read_data;
  logic [1:0]  read_resp;
  logic        read_ready;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_resp;
  logic        port_beat;
  logic        read_advance;

  assign port_beat    = axi_rvalid & axi_rready;
  assign read_advance = ~read_valid | read_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_rready <= 1'b0;
      read_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      axi_rready <= read_advance | ~(skid_valid | port_beat);
      if (read_advance) begin
        read_valid <= skid_valid | port_beat;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid | port_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rready) begin
      skid_data <= axi_rdata;
      skid_resp <= axi_rresp;
    end
    if (read_advance) begin
      read_data <= skid_valid ? skid_data : axi_rdata;
      read_resp <= skid_valid ? skid_resp : axi_rresp;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch scheduler
  // --------------------------------------------------------------------------

  logic [7:0]  slot_busy;
  logic        half_free;
  logic [1:0]  half_free_part;
  logic        half_free_half;
  logic        assign_valid;
  logic [2:0]  assign_slot;
  logic [27:0] assign_destination;
  logic [79:0] west_fill;
  logic [79:0] east_fill;

  dwe_top_scheduler u_scheduler (
    .clk                (clk),
    .reset_n            (reset_n),
    .check_enable       (checking),
    .frame_start        (frame_start),
    .part_enable        (part_enable),
    .src_stride         (src_stride),
    .job_valid          (job_valid),
    .job_take           (job_take),
    .job_source         (job_source),
    .job_width_max      (job_width_max),
    .job_height_max     (job_height_max),
    .job_corners        (job_corners),
    .job_destination    (job_destination),
    .job_last           (job_last),
    .slot_busy          (slot_busy),
    .half_free          (half_free),
    .half_free_part     (half_free_part),
    .half_free_half     (half_free_half),
    .assign_valid       (assign_valid),
    .assign_slot        (assign_slot),
    .assign_destination (assign_destination),
    .frame_done         (frame_done),
    .read_errors        (read_errors),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .read_data          (read_data),
    .read_resp          (read_resp),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .west_fill          (west_fill),
    .east_fill          (east_fill)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic [31:0] west_res_data;
  logic        west_res_valid;
  logic        west_res_last;
  logic        west_res_source;
  logic        west_res_credit;
  logic [31:0] east_res_data;
  logic        east_res_valid;
  logic        east_res_last;
  logic        east_res_source;
  logic        east_res_credit;
  logic        staging_write_enable;
  logic [8:0]  staging_write_address;
  logic [31:0] staging_write_data;
  logic        staging_read_enable;
  logic [8:0]  staging_read_address;
  logic [31:0] staging_read_data;

  dwe_top_output u_output (
    .clk                   (clk),
    .reset_n               (reset_n),
    .check_enable          (checking),
    .frame_start           (frame_start),
    .dst_stride            (dst_stride),
    .west_res_data         (west_res_data),
    .west_res_valid        (west_res_valid),
    .west_res_last         (west_res_last),
    .west_res_source       (west_res_source),
    .west_res_credit       (west_res_credit),
    .east_res_data         (east_res_data),
    .east_res_valid        (east_res_valid),
    .east_res_last         (east_res_last),
    .east_res_source       (east_res_source),
    .east_res_credit       (east_res_credit),
    .assign_valid          (assign_valid),
    .assign_slot           (assign_slot),
    .assign_destination    (assign_destination),
    .slot_busy             (slot_busy),
    .half_free             (half_free),
    .half_free_part        (half_free_part),
    .half_free_half        (half_free_half),
    .tiles_written         (tiles_written),
    .write_errors          (write_errors),
    .staging_write_enable  (staging_write_enable),
    .staging_write_address (staging_write_address),
    .staging_write_data    (staging_write_data),
    .staging_read_enable   (staging_read_enable),
    .staging_read_address  (staging_read_address),
    .staging_read_data     (staging_read_data),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready)
  );

  dwe_sram_2p512x32 u_staging_ram (
    .clk           (clk),
    .write_enable  (staging_write_enable),
    .write_address (staging_write_address),
    .write_data    (staging_write_data),
    .read_enable   (staging_read_enable),
    .read_address  (staging_read_address),
    .read_data     (staging_read_data)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // outer to inner copy, per side
  logic [79:0] west_outer_fill;
  logic [31:0] west_outer_data;
  logic        west_outer_valid;
  logic        west_outer_last;
  logic        west_outer_source;
  logic        west_outer_credit;
  logic [79:0] east_outer_fill;
  logic [31:0] east_outer_data;
  logic        east_outer_valid;
  logic        east_outer_last;
  logic        east_outer_source;
  logic        east_outer_credit;

  logic [3:0]  scan_out_w1;
  logic [3:0]  scan_out_w0;
  logic [3:0]  scan_out_e0;
  logic [3:0]  scan_out_e1;

  // Partition p (0 w1, 1 w0, 2 e0, 3 e1) takes scan_in[2p+1:2p] on its chains
  // 0 and 1, which continue into its chains 2 and 3 and end at
  // scan_out[2p+1:2p].
  assign scan_out = {scan_out_e1[3:2], scan_out_e0[3:2], scan_out_w0[3:2], scan_out_w1[3:2]};

  dwe_part u_part_w1 (
    .clk              (clk),
    .rst_n            (reset_n_w1),
    .position         (1'b1),
    .inner_fill       (west_outer_fill),
    .outer_fill       (),
    .inner_res_data   (west_outer_data),
    .inner_res_valid  (west_outer_valid),
    .inner_res_last   (west_outer_last),
    .inner_res_source (west_outer_source),
    .inner_res_credit (west_outer_credit),
    .outer_res_data   (32'd0),
    .outer_res_valid  (1'b0),
    .outer_res_last   (1'b0),
    .outer_res_source (1'b0),
    .outer_res_credit (),
    .scan_en          (scan_en),
    .scan_in          ({scan_out_w1[1:0], scan_in[1:0]}),
    .scan_out         (scan_out_w1)
  );

  dwe_part u_part_w0 (
    .clk              (clk),
    .rst_n            (reset_n_w0),
    .position         (1'b0),
    .inner_fill       (west_fill),
    .outer_fill       (west_outer_fill),
    .inner_res_data   (west_res_data),
    .inner_res_valid  (west_res_valid),
    .inner_res_last   (west_res_last),
    .inner_res_source (west_res_source),
    .inner_res_credit (west_res_credit),
    .outer_res_data   (west_outer_data),
    .outer_res_valid  (west_outer_valid),
    .outer_res_last   (west_outer_last),
    .outer_res_source (west_outer_source),
    .outer_res_credit (west_outer_credit),
    .scan_en          (scan_en),
    .scan_in          ({scan_out_w0[1:0], scan_in[3:2]}),
    .scan_out         (scan_out_w0)
  );

  dwe_part u_part_e0 (
    .clk              (clk),
    .rst_n            (reset_n_e0),
    .position         (1'b0),
    .inner_fill       (east_fill),
    .outer_fill       (east_outer_fill),
    .inner_res_data   (east_res_data),
    .inner_res_valid  (east_res_valid),
    .inner_res_last   (east_res_last),
    .inner_res_source (east_res_source),
    .inner_res_credit (east_res_credit),
    .outer_res_data   (east_outer_data),
    .outer_res_valid  (east_outer_valid),
    .outer_res_last   (east_outer_last),
    .outer_res_source (east_outer_source),
    .outer_res_credit (east_outer_credit),
    .scan_en          (scan_en),
    .scan_in          ({scan_out_e0[1:0], scan_in[5:4]}),
    .scan_out         (scan_out_e0)
  );

  dwe_part u_part_e1 (
    .clk              (clk),
    .rst_n            (reset_n_e1),
    .position         (1'b1),
    .inner_fill       (east_outer_fill),
    .outer_fill       (),
    .inner_res_data   (east_outer_data),
    .inner_res_valid  (east_outer_valid),
    .inner_res_last   (east_outer_last),
    .inner_res_source (east_outer_source),
    .inner_res_credit (east_outer_credit),
    .outer_res_data   (32'd0),
    .outer_res_valid  (1'b0),
    .outer_res_last   (1'b0),
    .outer_res_source (1'b0),
    .outer_res_credit (),
    .scan_en          (scan_en),
    .scan_in          ({scan_out_e1[1:0], scan_in[7:6]}),
    .scan_out         (scan_out_e1)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(mesh_write_enable && mesh_read_enable && mesh_write_address == mesh_read_address));
      assert (!(axi_rready && skid_valid));
    end
  end

endmodule
