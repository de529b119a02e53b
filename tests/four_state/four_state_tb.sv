// ============================================================================
// four_state_tb.sv: four-state traffic run of dwe_top
// ============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real        PERIOD         = 8.51;
  localparam int         RESET_EDGES    = 8;
  localparam longint     FRAME_LIMIT    = 10000;  // a one-copy frame takes about 4,400
  localparam int         QUIET_CYCLES   = 100;
  localparam int         FRAMES_MAX     = 64;
  localparam int         STATUS_MAX     = 4096;
  localparam logic [7:0] REGISTER       = 8'h01;
  localparam logic [7:0] FRAME_START    = 8'h03;
  localparam logic [7:0] PART_ENABLE    = 8'd6;
  localparam logic [7:0] FRAME_DONE     = 8'h81;

  // Runs start in the repository's root
  localparam string      CASE_FOLDER    = "tests/cases/four_state/";

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================
  logic   clk   = 1'b0;
  logic   rst_n = 1'bx;
  longint cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  logic [31:0] cmd_tdata;
  logic        cmd_tvalid;
  logic        cmd_tready;
  logic        cmd_tlast;
  logic [31:0] sts_tdata;
  logic        sts_tvalid;
  logic        sts_tready;
  logic        sts_tlast;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [7:0]  scan_out;

  logic        memory_idle;
  logic        command_done;

  // The status stream is always ready out of reset
  assign sts_tready = rst_n === 1'b1;

  dwe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_tdata   (cmd_tdata),
    .cmd_tvalid  (cmd_tvalid),
    .cmd_tready  (cmd_tready),
    .cmd_tlast   (cmd_tlast),
    .sts_tdata   (sts_tdata),
    .sts_tvalid  (sts_tvalid),
    .sts_tready  (sts_tready),
    .sts_tlast   (sts_tlast),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  dwe_tb_command u_command (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (cmd_tready),
    .done       (command_done)
  );

  four_state_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .idle        (memory_idle)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Every output but the data buses (axi_wdata, scan_out)
  localparam int CONTROLS = 14;

  logic [31:0] control [CONTROLS];
  string       control_name [CONTROLS] = '{
    "cmd_tready", "sts_tvalid", "sts_tlast", "sts_tdata", "axi_arvalid", "axi_araddr", "axi_arlen",
    "axi_rready", "axi_awvalid", "axi_awaddr", "axi_awlen", "axi_wvalid", "axi_wlast", "axi_bready"};

  always_comb begin
    control[0]  = {31'd0, cmd_tready};
    control[1]  = {31'd0, sts_tvalid};
    control[2]  = {31'd0, sts_tlast};
    control[3]  = sts_tdata;
    control[4]  = {31'd0, axi_arvalid};
    control[5]  = axi_araddr;
    control[6]  = {24'd0, axi_arlen};
    control[7]  = {31'd0, axi_rready};
    control[8]  = {31'd0, axi_awvalid};
    control[9]  = axi_awaddr;
    control[10] = {24'd0, axi_awlen};
    control[11] = {31'd0, axi_wvalid};
    control[12] = {31'd0, axi_wlast};
    control[13] = {31'd0, axi_bready};
  end

  // ==========================================================================
  // Tile assignment
  // ==========================================================================
  // Copies in PART_ENABLE bit order
  localparam int COPIES = 4;

  string       copy_name [COPIES] = '{"w1", "w0", "e0", "e1"};
  logic [79:0] chain_flit [2];
  logic        chain_outer;
  int          chain_copy;

  // Inner fill chains between the top logic and the partitions, west then east
  assign chain_flit[0] = dut.west_fill;
  assign chain_flit[1] = dut.east_fill;

  // ==========================================================================
  // Monitors
  // ==========================================================================
  logic        released      = 1'b0;
  logic        failed        = 1'b0;
  longint      unknown_count = 0;
  longint      first_unknown [CONTROLS];
  int unsigned frames_started = 0;
  int unsigned frames_done    = 0;
  longint      frame_start_cycle [FRAMES_MAX];
  logic [3:0]  frame_enable [FRAMES_MAX];
  logic [3:0]  enable_written = 4'hF;
  int unsigned tiles_taken [FRAMES_MAX][COPIES];
  logic        cmd_in_packet  = 1'b0;
  logic [7:0]  cmd_type;
  logic [7:0]  cmd_index;
  int unsigned cmd_words;
  logic        sts_in_packet  = 1'b0;
  logic [35:0] status_words [0:STATUS_MAX-1];
  int unsigned status_count    = 0;
  int unsigned status_received = 0;
  logic [35:0] status_expected;

  function automatic string frame_label(input int unsigned frame);
    if (frame >= frames_started) return $sformatf("before frame %0d", frame);
    return $sformatf("frame %0d, PART_ENABLE 4'b%04b", frame, frame_enable[frame]);
  endfunction

  function automatic void stop(input string message);
    if (!failed) $display("four_state_tb: FAIL: %s", message);
    failed = 1'b1;
  endfunction

  function automatic string tile_counts(input int unsigned frame);
    string text = "";
    for (int copy = 0; copy < COPIES; copy++)
      text = {text, copy == 0 ? "" : ", ", $sformatf("%s %0d", copy_name[copy], tiles_taken[frame][copy])};
    return text;
  endfunction

  // The section 8.1 search gives every enabled copy a tile once a frame has
  // at least as many tiles as copies. Disabled copies are checked per flit,
  // because a tile sent to one stalls its frame.
  function automatic void check_tiles(input int unsigned frame);
    string idle = "";

    for (int copy = 0; copy < COPIES; copy++)
      if (frame_enable[frame][copy] && tiles_taken[frame][copy] == 0)
        idle = {idle, idle == "" ? "" : ", ", copy_name[copy]};
    if (idle != "")
      stop($sformatf("%s: enabled copies took no tile: %s (tiles %s)", frame_label(frame), idle, tile_counts(frame)));
  endfunction

  initial
    for (int index = 0; index < CONTROLS; index++)
      first_unknown[index] = -1;

  // Values are sampled at the edge, before the design's registers update.
  // Unknowns are found by reduction, because Icarus 13 reports some fully
  // known concatenations as unknown to $isunknown.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (released) begin
      for (int index = 0; index < CONTROLS; index++)
        if (^control[index] === 1'bx) begin
          unknown_count++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $display("four_state_tb: UNKNOWN: %s is %0h at cycle %0d (%0.3f ns), %s",
                     control_name[index], control[index], cycle, $realtime, frame_label(frames_done));
          end
        end

      // frame starts and PART_ENABLE writes on the command stream
      if (cmd_tvalid === 1'b1 && cmd_tready === 1'b1) begin
        if (!cmd_in_packet) begin
          cmd_type  = cmd_tdata[31:24];
          cmd_index = cmd_tdata[7:0];
          cmd_words = 0;
        end
        cmd_words++;
        if (cmd_type == REGISTER && cmd_index == PART_ENABLE && cmd_words == 2 && cmd_tlast)
          enable_written = cmd_tdata[3:0];
        if (cmd_type == FRAME_START && cmd_words == 1 && cmd_tlast && frames_started < FRAMES_MAX) begin
          frame_start_cycle[frames_started] = cycle;
          frame_enable[frames_started]      = enable_written;
          for (int copy = 0; copy < COPIES; copy++) tiles_taken[frames_started][copy] = 0;
          frames_started++;
        end
        cmd_in_packet = !cmd_tlast;
      end

      // part-0 descriptor flits, one a tile, credited to the latest frame
      for (int side = 0; side < 2; side++)
        if (chain_flit[side][79] === 1'bx || (chain_flit[side][79] === 1'b1 && ^chain_flit[side][78:74] === 1'bx))
          stop($sformatf("%s fill chain header %b unknown at cycle %0d, %s", side == 0 ? "west" : "east",
                         chain_flit[side][79:64], cycle, frame_label(frames_done)));
        else if (chain_flit[side][79:77] == 3'b101 && chain_flit[side][74] == 1'b0) begin
          chain_outer = chain_flit[side][76];
          chain_copy  = side == 0 ? (chain_outer ? 0 : 1) : (chain_outer ? 3 : 2);
          if (frames_started == 0 || frames_done == frames_started)
            stop($sformatf("descriptor for %s outside a frame at cycle %0d", copy_name[chain_copy], cycle));
          else begin
            tiles_taken[frames_started - 1][chain_copy]++;
            if (!frame_enable[frames_started - 1][chain_copy])
              stop($sformatf("%s: descriptor for disabled copy %s at cycle %0d (tiles %s)",
                             frame_label(frames_started - 1), copy_name[chain_copy], cycle,
                             tile_counts(frames_started - 1)));
          end
        end

      // status words against the model's, and frame-done headers
      if (sts_tvalid === 1'b1 && sts_tready === 1'b1) begin
        status_expected = status_received < status_count ? status_words[status_received] : '1;
        if ({3'b000, sts_tlast, sts_tdata} !== status_expected)
          stop($sformatf("status word %0d is %b_%h, expected %b_%h (cycle %0d)", status_received, sts_tlast,
                         sts_tdata, status_expected[32], status_expected[31:0], cycle));
        status_received++;
        if (!sts_in_packet && sts_tdata[31:24] === FRAME_DONE) begin
          if (frames_done < frames_started) begin
            $display("four_state_tb:   %s done in %0d cycles, tiles %s", frame_label(frames_done),
                     cycle - frame_start_cycle[frames_done], tile_counts(frames_done));
            check_tiles(frames_done);
          end
          frames_done++;
        end
        sts_in_packet = sts_tlast !== 1'b1;
      end

      if (frames_done < frames_started && cycle - frame_start_cycle[frames_done] > FRAME_LIMIT)
        stop($sformatf("%s not done within %0d cycles of its frame start (cycle %0d), %0d of %0d status words, tiles %s",
                       frame_label(frames_done), FRAME_LIMIT, cycle, status_received, status_count,
                       tile_counts(frames_done)));
      if (u_memory.errors != 0) stop(u_memory.first_error);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  logic [31:0] params [0:3];

  initial begin
    int unsigned listed_words;
    int unsigned bad_words;
    int unsigned frames;
    longint      limit;

    u_command.load({CASE_FOLDER, "command.hex"});
    for (int i = 0; i < STATUS_MAX; i++) status_words[i] = '1;
    $readmemh({CASE_FOLDER, "status.hex"}, status_words);
    while (status_count < STATUS_MAX && status_words[status_count][35:32] != 4'hF) status_count++;
    u_memory.load({CASE_FOLDER, "memory.hex"}, {CASE_FOLDER, "expected.hex"});
    for (int i = 0; i < 4; i++) params[i] = '0;
    $readmemh({CASE_FOLDER, "params.hex"}, params);
    frames = params[0];
    if (u_command.count == 0 || frames == 0 || frames > FRAMES_MAX || params[2] != 0) begin
      $display("four_state_tb: FAIL: case files in %s not read (%0d command words, %0d frames)",
               CASE_FOLDER, u_command.count, frames);
      $fatal(1);
    end
    $display("four_state_tb: %0d frames, %0d command words, %0d status words, read latency %0d cycles",
             frames, u_command.count, status_count, u_memory.latency);

    // Asserted before the first edge and released a quarter period after an edge
    #(PERIOD * 0.25);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(PERIOD * 0.25);
    rst_n    = 1'b1;
    released = 1'b1;

    limit = cycle + longint'(frames + 1) * FRAME_LIMIT;
    while (!failed && !(command_done && status_received == status_count) && cycle < limit)
      @(posedge clk);
    if (!failed && !(command_done && status_received == status_count))
      stop($sformatf("run longer than %0d cycles, %0d of %0d frames done", limit, frames_done, frames));
    if (!failed && frames_done != frames)
      stop($sformatf("%0d frame-done packets, expected %0d", frames_done, frames));

    // quiet tail, so that late unknowns are seen too
    if (!failed) begin
      repeat (QUIET_CYCLES) @(posedge clk);
      if (!memory_idle) stop("AXI transfers open after the last status word");
    end
    if (!failed) begin
      u_memory.check_contents(listed_words, bad_words);
      if (bad_words != 0) stop($sformatf("%0d of %0d output words wrong or missing", bad_words, listed_words));
    end

    $display("four_state_tb:   %0d of %0d frames done, %0d unknown control samples after the release, %0d cycles",
             frames_done, frames, unknown_count, cycle);
    if (unknown_count != 0) stop("control outputs unknown after the release");
    if (failed) $fatal(1);
    $display("four_state_tb: PASS: %0d frames, one for each PART_ENABLE, %0d output words checked, every enabled copy and no other took tiles",
             frames, listed_words);
    $finish;
  end

endmodule
