// ============================================================================
// scan_tb.sv: scan shift flush and capture through every chain
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

`ifdef LEVEL_TOP
  localparam int    CHAINS = 8;
  localparam string LEVEL  = "dwe_top";
`else
  localparam int    CHAINS = 4;
  localparam string LEVEL  = "dwe_part";
`endif
  localparam int SEGMENTS = 6;
  localparam string SEGMENT_NAME [SEGMENTS] = '{"zeros", "ones", "walking zero", "alternating",
                                                "random", "tail"};

  // --------------------------------------------------------------------------
  // Clock and design in shift mode
  // --------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // 25 MHz shift clock
  always #20 clk = ~clk;

`ifdef LEVEL_TOP
  dwe_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cmd_tdata   (32'd0),
    .cmd_tvalid  (1'b0),
    .cmd_tready  (),
    .cmd_tlast   (1'b0),
    .sts_tdata   (),
    .sts_tvalid  (),
    .sts_tready  (1'b0),
    .sts_tlast   (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_rdata   (64'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_wdata   (),
    .axi_wlast   (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dwe_part dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .position         (1'b0),
    .inner_fill       (80'd0),
    .outer_fill       (),
    .inner_res_data   (),
    .inner_res_valid  (),
    .inner_res_last   (),
    .inner_res_source (),
    .inner_res_credit (1'b0),
    .outer_res_data   (32'd0),
    .outer_res_valid  (1'b0),
    .outer_res_last   (1'b0),
    .outer_res_source (1'b0),
    .outer_res_credit (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Reset pins and reset registers, written by the chain tracer
  // --------------------------------------------------------------------------
  `include "scan_probes.svh"

  logic watching = 1'b0;
  int   reset_drops = 0;
  int   reset_register_zeros [RESET_REGISTERS];

  // Any reset pin low while shifting would clear registers behind it
  always @(reset_pin)
    if (watching && !(&reset_pin)) begin
      reset_drops++;
      if (reset_drops <= 5)
        $display("scan_tb: MISS: %0d of %0d reset pins low at %0.1f ns", RESET_PINS - $countones(reset_pin),
                 RESET_PINS, $realtime);
    end

  // Reset nets and pins must also stay high while scan_en is low for capture
  logic                  capturing = 1'b0;
  logic [RESET_NETS-1:0] reset_net_fell = '0;
  int                    capture_pins_low = 0;

  always @(reset_net or reset_pin or capturing)
    if (capturing) begin
      for (int index = 0; index < RESET_NETS; index++)
        if (reset_net[index] !== 1'b1 && !reset_net_fell[index]) begin
          reset_net_fell[index] = 1'b1;
          $display("scan_tb: MISS: capture: reset net %s is %b at %0.1f ns, scan_en %b, rst_n high",
                   reset_net_name[index], reset_net[index], $realtime, scan_en);
        end
      if (RESET_PINS - $countones(reset_pin) > capture_pins_low) begin
        if (capture_pins_low == 0)
          $display("scan_tb: MISS: capture: %0d of %0d reset pins low at %0.1f ns",
                   RESET_PINS - $countones(reset_pin), RESET_PINS, $realtime);
        capture_pins_low = RESET_PINS - $countones(reset_pin);
      end
    end

  // --------------------------------------------------------------------------
  // Chains from the netlist trace
  // --------------------------------------------------------------------------
  int length [CHAINS];
  int source [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int shortest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("source%0d=%%d", chain), source[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_tb: FAIL: no length, source or invert for chain %0d", chain);
      if (length[chain] < 1 || source[chain] < 0 || source[chain] >= CHAINS)
        $fatal(1, "scan_tb: FAIL: chain %0d has length %0d from input %0d", chain, length[chain], source[chain]);
      if (length[chain] > longest)
        longest = length[chain];
      if (shortest == 0 || length[chain] < shortest)
        shortest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Patterns, one segment of the longest length each
  // --------------------------------------------------------------------------
  bit stream [CHAINS][];

  function automatic bit pattern(int chain, int cycle);
    int segment = cycle / longest;
    int offset  = cycle % longest;
    case (segment)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return offset != 0;
      3:       return 1'((offset + chain) % 2);
      4:       return 1'($urandom);
      default: return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int checked [SEGMENTS];
  int missed [SEGMENTS];
  int chain_missed [CHAINS];

  initial begin
    int cycles;
    int misses;
    int total_checked;
    #1;
    cycles = SEGMENTS * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain][cycle] = pattern(chain, cycle);
    end
    foreach (reset_register_zeros[index])
      reset_register_zeros[index] = 0;

    // The state before the first edge is random, and what it leaves in the
    // chains comes out during the first length of cycles, which is not compared.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      @(posedge clk);
      watching = 1'b1;
      @(negedge clk);

      // a reset register holding the walking zero
      if (cycle >= 2 * longest && cycle < 3 * longest)
        foreach (reset_register[index])
          if (!reset_register[index])
            reset_register_zeros[index]++;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int delay;
        bit expected;
        int segment;
        delay = cycle + 1 - length[chain];
        if (delay < 0)
          continue;
        expected = stream[source[chain]][delay] ^ 1'(invert[chain]);
        segment = delay / longest;
        checked[segment]++;
        if (scan_out[chain] !== expected) begin
          missed[segment]++;
          chain_missed[chain]++;
          if (chain_missed[chain] <= 3)
            $display("scan_tb: MISS: scan_out[%0d] after edge %0d is %b, bit %0d of %s from scan_in[%0d] was %b",
                     chain, cycle, scan_out[chain], delay % longest, SEGMENT_NAME[segment], source[chain],
                     expected);
        end
      end
    end

    // ---- capture cycle -----------------------------------------------------
    // The tail segment leaves 0s in every chain. scan_en falls for one edge
    // with rst_n high, and every reset net is watched from its fall until a
    // full cycle after the capture edge.
    watching = 1'b0;
    foreach (reset_register[index])
      if (reset_register_name[index] != "")
        $display("scan_tb:   %-22s holds %b before capture", reset_register_name[index], reset_register[index]);
    capturing = 1'b1;
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    @(posedge clk);
    @(negedge clk);
    capturing = 1'b0;

    // ---- summary -----------------------------------------------------------
    misses = 0;
    total_checked = 0;
    $display("scan_tb: %s, %0d chains of %0d to %0d flops, %0d shift cycles", LEVEL, CHAINS, shortest,
             longest, cycles);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_tb:   scan_in[%0d] -> scan_out[%0d]  %5d flops  %0d misses", source[chain], chain,
               length[chain], chain_missed[chain]);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      $display("scan_tb:   %-13s %7d bits compared  %0d misses", SEGMENT_NAME[segment], checked[segment],
               missed[segment]);
      misses += missed[segment];
      total_checked += checked[segment];
    end
`ifdef LEVEL_TOP
    foreach (reset_register[index]) begin
      if (reset_register_name[index] == "")
        continue;
      $display("scan_tb:   %-22s held the walking zero for %0d cycles", reset_register_name[index],
               reset_register_zeros[index]);
      if (reset_register_zeros[index] == 0) begin
        $display("scan_tb: MISS: the walking zero never reached %s", reset_register_name[index]);
        misses++;
      end
    end
`endif
    $display("scan_tb:   %0d reset pins watched, %0d falls while shifting", RESET_PINS, reset_drops);
    misses += reset_drops;
    $display("scan_tb:   capture cycle: %0d reset nets watched, %0d fell, at most %0d of %0d reset pins low",
             RESET_NETS, $countones(reset_net_fell), capture_pins_low, RESET_PINS);
    misses += $countones(reset_net_fell) + capture_pins_low;
    if (misses != 0 || total_checked == 0)
      $fatal(1, "scan_tb: FAIL: %0d misses in %0d compared bits", misses, total_checked);
    $display("scan_tb: PASS: %0d bits compared", total_checked);
    $finish;
  end

endmodule
