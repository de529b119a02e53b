// ============================================================================
// reset_tb.sv: four-state reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam int  RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES  = 64;
  localparam real PERIOD       = 8.51;

  // --------------------------------------------------------------------------
  // Clock, reset and idle inputs
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'bx;
  logic ready = 1'b1;
  logic position = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("ready=%d", ready))
      ready = 1'b1;
    if (!$value$plusargs("position=%d", position))
      position = 1'b0;
  end

`ifdef LEVEL_TOP
  localparam string LEVEL = "dwe_top";
  localparam int CONTROLS = 9;

  function automatic string control_name(input int index);
    case (index)
      0:       return "cmd_tready";
      1:       return "sts_tvalid";
      2:       return "sts_tlast";
      3:       return "axi_arvalid";
      4:       return "axi_rready";
      5:       return "axi_awvalid";
      6:       return "axi_wvalid";
      7:       return "axi_wlast";
      default: return "axi_bready";
    endcase
  endfunction

  logic        cmd_tready;
  logic        sts_tvalid;
  logic        sts_tlast;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        axi_awvalid;
  logic        axi_wvalid;
  logic        axi_wlast;
  logic        axi_bready;
  logic [31:0] sts_tdata;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [63:0] axi_wdata;
  logic [7:0]  scan_out;

  dwe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_tdata   (32'd0),
    .cmd_tvalid  (1'b0),
    .cmd_tready  (cmd_tready),
    .cmd_tlast   (1'b0),
    .sts_tdata   (sts_tdata),
    .sts_tvalid  (sts_tvalid),
    .sts_tready  (ready),
    .sts_tlast   (sts_tlast),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (ready),
    .axi_rdata   (64'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (ready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (ready),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  wire [CONTROLS-1:0] control = {axi_bready, axi_wlast, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid,
                                 sts_tlast, sts_tvalid, cmd_tready};
  wire [255:0] data = {sts_tdata, axi_araddr, axi_arlen, axi_awaddr, axi_awlen, axi_wdata, scan_out, 72'd0};
`else
  localparam string LEVEL = "dwe_part";
  localparam int CONTROLS = 7;

  function automatic string control_name(input int index);
    case (index)
      0:       return "inner_res_valid";
      1:       return "inner_res_last";
      2:       return "inner_res_source";
      3:       return "outer_res_credit";
      4:       return "outer_fill[79] (valid)";
      5:       return "outer_fill[78] (type)";
      default: return "outer_fill[77] (type)";
    endcase
  endfunction

  logic [79:0] outer_fill;
  logic [31:0] inner_res_data;
  logic        inner_res_valid;
  logic        inner_res_last;
  logic        inner_res_source;
  logic        outer_res_credit;
  logic [3:0]  scan_out;

  dwe_part dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .position         (position),
    .inner_fill       (80'd0),
    .outer_fill       (outer_fill),
    .inner_res_data   (inner_res_data),
    .inner_res_valid  (inner_res_valid),
    .inner_res_last   (inner_res_last),
    .inner_res_source (inner_res_source),
    .inner_res_credit (1'b0),
    .outer_res_data   (32'd0),
    .outer_res_valid  (1'b0),
    .outer_res_last   (1'b0),
    .outer_res_source (1'b0),
    .outer_res_credit (outer_res_credit),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  wire [CONTROLS-1:0] control = {outer_fill[77], outer_fill[78], outer_fill[79], outer_res_credit,
                                 inner_res_source, inner_res_last, inner_res_valid};
  wire [255:0] data = {outer_fill[76:0], inner_res_data, scan_out, 143'd0};
`endif

  // --------------------------------------------------------------------------
  // Watch the control outputs
  // --------------------------------------------------------------------------
  // 0 before reset, 1 from the first edge in reset, 2 from the release
  int phase = 0;
  int misses [3];
  int first_miss [CONTROLS];

  task automatic check(input string when);
    for (int index = 0; index < CONTROLS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        misses[phase]++;
        if (first_miss[index] == 0) begin
          first_miss[index] = 1;
          $display("reset_tb: MISS: %s is %b %s at %0.3f ns", control_name(index), control[index], when, $realtime);
        end
      end
  endtask

  always @(control)
    if (phase != 0)
      check(phase == 1 ? "in reset" : "after the release");

  // --------------------------------------------------------------------------
  // Unknown start, minimum reset, idle cycles
  // --------------------------------------------------------------------------
  initial begin
    int unknown_data;
    int unknown_start;
    string copy;
    #1;
    copy = "";
`ifndef LEVEL_TOP
    copy = position ? ", outer copy" : ", inner copy";
`endif
    $display("reset_tb: %s from an unknown state, ready inputs %0d%s, reset for %0d cycles, %0d idle cycles",
             LEVEL, ready, copy, RESET_CYCLES, IDLE_CYCLES);

    unknown_start = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (control[index] !== 1'b0 && control[index] !== 1'b1)
        unknown_start++;

    // Asserted before the first edge, so that no register has yet left its
    // unknown start, and released exactly the minimum later, between edges.
    rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        phase = 1;
        check("in reset");
      end
      #(RESET_CYCLES * PERIOD);
    join
    rst_n = 1'b1;
    phase = 2;
    check("at the release");

    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #1 check("after the release");
      @(negedge clk);
      check("after the release");
    end

    unknown_data = 0;
    for (int index = 0; index < 256; index++)
      if (data[index] !== 1'b0 && data[index] !== 1'b1)
        unknown_data++;
    $display("reset_tb:   %0d control outputs, %0d unknown before reset, %0d unknown samples in reset, %0d after the release",
             CONTROLS, unknown_start, misses[1], misses[2]);
    $display("reset_tb:   data outputs still unknown at the end (not judged): %0d bits", unknown_data);
    if (misses[1] + misses[2] != 0)
      $fatal(1, "reset_tb: FAIL: %s", LEVEL);
    $display("reset_tb: PASS: %s", LEVEL);
    $finish;
  end

endmodule
