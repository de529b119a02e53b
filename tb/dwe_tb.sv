// ============================================================================
// dwe_tb.sv: self-checking top-level testbench of dwe_top
// ============================================================================

module dwe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned STALL_LIMIT   = 3000;
  localparam int unsigned QUIET_CYCLES  = 100;
  localparam logic [7:0]  FRAME_START   = 8'h03;
  localparam logic [7:0]  MESH_ROW      = 8'h02;
  localparam logic [7:0]  REGISTER      = 8'h01;
  localparam logic [7:0]  DST_STRIDE    = 8'd4;
  localparam logic [7:0]  OUT_SIZE      = 8'd5;
  localparam logic [7:0]  PART_ENABLE   = 8'd6;
  localparam logic [7:0]  MESH_FORMAT   = 8'd7;
  localparam logic [7:0]  FRAME_DONE    = 8'h81;
  localparam int unsigned CAMERA_RATE   = 1569;

  // Runs start in the repository's root
  localparam string       CASE_FOLDER   = "tests/cases/";

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================
  real    period_ns = 8.51;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b1;
  longint cycle     = 0;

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
  logic        scan_en  = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;

  logic        memory_idle;
  logic        command_done;
  logic        status_done;
  int unsigned read_errors;
  int unsigned write_errors;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dwe_tb_command u_command (.done (command_done), .*);
  dwe_tb_status  u_status  (.done (status_done), .*);
  dwe_tb_memory  u_memory  (.idle (memory_idle), .*);

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string       test_name   = "identity";
  string       case_name   = "";
  string       figure_name = "";
  int unsigned figure_goal = 0;
  int unsigned seed        = 1;
  longint      timeout     = 400000;

  logic [31:0] params [0:3];
  longint      samples;

  // ==========================================================================
  // Monitors
  // ==========================================================================
  logic        reset_seen    = 1'b0;
  int unsigned since_release = 0;
  logic        watching      = 1'b0;
  logic        finishing     = 1'b0;
  longint      last_progress = 0;
  logic        cmd_in_packet = 1'b0;
  logic [7:0]  cmd_type      = '0;
  logic [7:0]  cmd_index     = '0;
  int unsigned cmd_words     = 0;
  int unsigned format_writes = 0;
  logic        format_value  = 1'b0;
  longint      size_written  = -3;
  int unsigned prompt_starts = 0;
  logic        sts_in_packet = 1'b0;
  int unsigned sts_waiting   = 0;
  longint      window_start  = -1;
  longint      window_end    = -1;

  // The process that calls this runs on to its next delay, so every later
  // report is guarded by failed.
  logic failed = 1'b0;

  function automatic void stop(string message);
    if (!failed) $display("BENCH FAIL: %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  // Every port that can offer or accept a transfer is quiet in reset
  function automatic void check_quiet(string when);
    string busy = "";
    if (cmd_tready)  busy = {busy, " cmd_tready"};
    if (sts_tvalid)  busy = {busy, " sts_tvalid"};
    if (axi_arvalid) busy = {busy, " axi_arvalid"};
    if (axi_rready)  busy = {busy, " axi_rready"};
    if (axi_awvalid) busy = {busy, " axi_awvalid"};
    if (axi_wvalid)  busy = {busy, " axi_wvalid"};
    if (axi_bready)  busy = {busy, " axi_bready"};
    if (busy != "")
      stop($sformatf("cycle %0d: %s, but high:%s", cycle, when, busy));
  endfunction

  always @(posedge clk) begin
    // From a random start the first reset has acted only after its first
    // edge, since a flop's clear that is low from time 0 sees no edge.
    logic reset_acted;
    reset_acted = reset_seen;
    cycle <= cycle + 1;

    // reset and the three release edges
    if (!rst_n) begin
      reset_seen    = 1'b1;
      since_release = 0;
    end else if (since_release < 1000) begin
      since_release++;
    end
    if (!rst_n) begin
      if (reset_acted)
        check_quiet("rst_n low");
    end else if (reset_seen && since_release <= 3)
      check_quiet($sformatf("release cycle %0d of 3 after rst_n rose", since_release));
    else if (reset_seen && since_release == 4 && !cmd_tready)
      stop($sformatf("cycle %0d: cmd_tready low in the first cycle after release", cycle));

    // packets and the throughput window
    if (!rst_n) begin
      cmd_in_packet = 1'b0;
      format_writes = 0;
      size_written  = -3;
      prompt_starts = 0;
      sts_in_packet = 1'b0;
      sts_waiting   = 0;
      last_progress = cycle;
    end else begin
      if (cmd_tvalid && cmd_tready) begin
        if (!cmd_in_packet) begin
          cmd_type  = cmd_tdata[31:24];
          cmd_index = cmd_tdata[7:0];
          cmd_words = 0;
          if (cmd_type == FRAME_START && window_start < 0) window_start = cycle;
          if (cmd_type == FRAME_START && cmd_tlast && cycle <= size_written + 1) prompt_starts++;
        end
        cmd_words++;
        if (cmd_type == REGISTER && cmd_index == MESH_FORMAT && cmd_words == 2 && cmd_tlast) begin
          format_writes++;
          format_value = cmd_tdata[0];
        end
        // The register takes the value in the next cycle
        if (cmd_type == REGISTER && (cmd_index == DST_STRIDE || cmd_index == OUT_SIZE) && cmd_words == 2 && cmd_tlast)
          size_written = cycle + 1;
        cmd_in_packet = !cmd_tlast;
      end
      if (sts_tvalid && !sts_in_packet && sts_tdata[31:24] == FRAME_DONE && window_start >= 0 && window_end < 0)
        window_end = cycle;
      if (sts_tvalid && sts_tready) sts_in_packet = !sts_tlast;
      sts_waiting = sts_tvalid && !sts_tready ? sts_waiting + 1 : 0;
      if ((cmd_tvalid && cmd_tready) || (sts_tvalid && sts_tready) ||
          (axi_arvalid && axi_arready) || (axi_rvalid && axi_rready) ||
          (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) ||
          (axi_bvalid && axi_bready))
        last_progress = cycle;
    end

    // nothing moves once the last status word is in
    if (finishing && (axi_arvalid || axi_awvalid || axi_wvalid || sts_tvalid))
      stop($sformatf("cycle %0d: activity after the last status word (arvalid %0b awvalid %0b wvalid %0b sts_tvalid %0b)",
                     cycle, axi_arvalid, axi_awvalid, axi_wvalid, sts_tvalid));

    // watchdogs
    if (watching && cycle - last_progress > longint'(STALL_LIMIT))
      stop($sformatf("cycle %0d: no transfer on any port for %0d cycles (%0d of %0d command words, %0d of %0d status words, memory %s)",
                     cycle, STALL_LIMIT, u_command.accepted, u_command.count, u_status.received,
                     u_status.count, memory_idle ? "idle" : "busy"));
    if (cycle > timeout)
      stop($sformatf("cycle %0d: run longer than %0d cycles", cycle, timeout));

    if (u_memory.errors != 0) stop(u_memory.first_error);
    if (u_status.errors != 0) stop(u_status.first_error);
  end

  always @(negedge clk) begin
    if (reset_seen && !rst_n) check_quiet("rst_n low");
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic prepare(input string name);
    string folder = {CASE_FOLDER, name, "/"};
    u_command.load({folder, "command.hex"});
    u_status.load({folder, "status.hex"});
    u_memory.load({folder, "memory.hex"}, {folder, "expected.hex"});
    for (int i = 0; i < 4; i++) params[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    samples = longint'(params[1]);
    u_memory.base = params[2];
    if (u_command.count == 0) stop({"no command words in ", folder});
    restrict_copies();
    window_start = -1;
    window_end   = -1;
  endtask

  // With +part_enable=HEX, every PART_ENABLE write of all four copies sends
  // that value instead. Output and status do not depend on which copies run,
  // so the case's expected files still hold, and a lone copy must take every
  // tile of a frame in turn.
  task automatic restrict_copies();
    logic [3:0] copies;
    logic       header = 1'b1;
    if (!$value$plusargs("part_enable=%h", copies)) return;
    for (int i = 0; i + 1 < u_command.count; i++) begin
      if (header && u_command.words[i][31:24] == REGISTER && u_command.words[i][7:0] == PART_ENABLE &&
          u_command.words[i + 1][32] && u_command.words[i + 1][3:0] == 4'hF)
        u_command.words[i + 1][3:0] = copies;
      header = u_command.words[i][32];
    end
  endtask

  // Release after the given number of rising edges, a quarter period after the last
  task automatic release_reset(input int unsigned edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  task automatic assert_reset(input string why);
    rst_n = 1'b0;
    $display("reset asserted at cycle %0d: %s", cycle, why);
  endtask

  task automatic next_quarter();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // Throughput of the case just run, from its first frame start to its first
  // frame-done header. A figure with a goal has no sign-off limit, so the run
  // fails when the figure is below the goal.
  task automatic report_figure(input string name, input int unsigned goal);
    longint figure;
    if (failed) return;
    if (window_start < 0 || window_end < window_start) begin
      stop("no throughput window: frame start or frame-done header not seen");
      return;
    end
    figure = samples * 1000 / (window_end - window_start);
    $display("throughput window: cycles %0d to %0d, %0d samples in %0d cycles",
             window_start, window_end, samples, window_end - window_start);
    $display("FIGURE %s %0d", name, figure);
    if (figure < longint'(goal))
      stop($sformatf("%s %0d below its goal of %0d", name, figure, goal));
  endtask

  // Run the loaded case to its last status word and check everything
  task automatic run_to_end(input string label);
    int unsigned listed_words;
    int unsigned bad_words;
    longint      start = cycle;
    watching = 1'b1;
    do next_quarter(); while (!(command_done && status_done));
    if (!memory_idle)
      stop($sformatf("cycle %0d: %s: AXI transfers open after the last status word (%0d reads, %0d addresses, %0d data beats, %0d responses)",
                     cycle, label, u_memory.read_count, u_memory.aw_count, u_memory.w_count, u_memory.b_count));
    finishing = 1'b1;
    repeat (QUIET_CYCLES) next_quarter();
    finishing = 1'b0;
    watching  = 1'b0;
    u_memory.check_contents(listed_words, bad_words);
    if (bad_words != 0)
      stop($sformatf("%s: %0d of %0d output words wrong or missing", label, bad_words, listed_words));
    if (failed) return;
    $display("%s: %0d status words, %0d output words, %0d read bursts, %0d read beats (%0d not OKAY), %0d write bursts (%0d not OKAY), %0d cycles",
             label, u_status.count, listed_words, u_memory.ar_total, u_memory.r_total, u_memory.read_error_count,
             u_memory.aw_total, u_memory.write_error_count, cycle - start);
  endtask

  // Wait, a quarter period after each edge, until the reset point is reached
  task automatic wait_for(input string point);
    forever begin
      logic reached;
      next_quarter();
      case (point)
        "read burst":  reached = u_memory.read_count > 0 && u_memory.read_beat > 0;
        "write burst": reached = u_memory.w_phase == 1 && u_memory.read_count > 0;
        "mesh row":    reached = cmd_in_packet && cmd_type == MESH_ROW && cmd_words >= 40;
        "status":      reached = sts_waiting >= 8;
        "signed frame": begin
          reached = format_writes == 1 && format_value && u_memory.w_phase == 1 && u_memory.read_count > 0;
          if (format_writes > 1) stop("MESH_FORMAT written again before the reset point");
        end
        default:       reached = 1'b1;
      endcase
      if (reached) return;
      if (command_done && status_done) stop({"the run ended before the reset point: ", point});
    end
  endtask

  // A frame of 1280 x 16 samples and the first 81-point mesh row
  task automatic load_wide_row();
    logic [31:0] values [1:5] = '{64, 64 | (64 << 16), 32'h80000, 1280, 1280 | (16 << 16)};
    u_command.clear();
    u_status.clear();
    for (int index = 1; index <= 5; index++) begin
      u_command.append(1'b0, 32'h0100_0000 | index);
      u_command.append(1'b1, values[index]);
    end
    u_command.append(1'b1, {FRAME_START, 24'h0});
    u_command.append(1'b0, {MESH_ROW, 24'h0});
    for (int point = 0; point <= 80; point++)
      u_command.append(point == 80, {16'(point * 8), 16'(point * 16)});
    window_start = -1;
    window_end   = -1;
  endtask

  task automatic run_reset_test();

    // read burst cut by a 6-cycle reset asserted mid-cycle
    prepare("small");
    release_reset(8);
    wait_for("read burst");
    #(period_ns * 0.3);
    assert_reset("inside a read burst");
    prepare("small");
    release_reset(6);
    run_to_end("small after a reset inside a read burst");

    // write burst with reads outstanding, minimum reset, command in the first cycle
    next_quarter();
    assert_reset("idle, before the identity case");
    prepare("identity");
    release_reset(4);
    wait_for("write burst");
    assert_reset("between the beats of a write burst, reads outstanding");
    prepare("small");
    u_command.start_after = 3;
    release_reset(4);
    run_to_end("small after a reset inside a write burst");
    u_command.start_after = 1;

    // 40 words into a mesh row, with the next word offered
    next_quarter();
    assert_reset("idle, before the 81-point mesh row");
    load_wide_row();
    release_reset(4);
    wait_for("mesh row");
    assert_reset("40 words into a mesh row");
    prepare("small");
    release_reset(4);
    run_to_end("small after a reset inside a mesh row");

    // status packet waiting for ready
    next_quarter();
    assert_reset("idle, before the commands case");
    prepare("commands");
    u_status.hold = 1'b1;
    release_reset(4);
    wait_for("status");
    #(period_ns * 0.4);
    assert_reset("status packet waiting for ready");
    prepare("small");
    u_status.hold = 1'b0;
    u_status.gaps = 50;
    release_reset(10);
    run_to_end("small after a reset with a status packet waiting");
  endtask

  // The unsigned case leaves MESH_FORMAT at its reset value for frame 0, so
  // it fails if the reset inside the signed frame left the register set.
  task automatic run_signed_test();
    prepare("fisheye_signed");
    release_reset(8);
    run_to_end("fisheye_signed");

    next_quarter();
    assert_reset("idle, before the fisheye_signed case again");
    prepare("fisheye_signed");
    release_reset(4);
    wait_for("signed frame");
    assert_reset("inside a signed frame, between the beats of a write burst");
    prepare("fisheye_unsigned");
    release_reset(4);
    run_to_end("fisheye_unsigned after a reset inside a signed frame");
  endtask

  // The stride case needs a command stream without gaps. Params word 3
  // counts the frame starts sent right behind a DST_STRIDE or OUT_SIZE write,
  // and each must be accepted no later than the cycle after that register
  // takes its value.
  task automatic run_edges_test();
    prepare("edges");
    release_reset(8);
    run_to_end("case edges");

    next_quarter();
    assert_reset("idle, before the stride case");
    prepare("stride");
    release_reset(4);
    run_to_end("case stride");
    if (!failed && prompt_starts < params[3])
      stop($sformatf("stride: %0d of %0d frame starts accepted by the cycle after their DST_STRIDE or OUT_SIZE write",
                     prompt_starts, params[3]));
    if (!failed)
      $display("stride: %0d frame starts accepted by the cycle after their DST_STRIDE or OUT_SIZE write", prompt_starts);
  endtask

  // The mixed case runs at the narrow case's read latency, right after it
  task automatic run_narrow_test();
    prepare("narrow");
    release_reset(8);
    run_to_end("case narrow");
    report_figure("narrow_samples_per_kcycle", 0);

    next_quarter();
    assert_reset("idle, before the mixed case");
    prepare("mixed");
    release_reset(4);
    run_to_end("case mixed");
    report_figure("mixed_samples_per_kcycle", CAMERA_RATE);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "identity": begin
        case_name   = "identity";
        figure_name = "peak_samples_per_kcycle";
      end
      "workload": begin
        case_name   = "workload";
        figure_name = "samples_per_kcycle";
      end
      "banded": begin
        case_name   = "banded";
        figure_name = "banded_samples_per_kcycle";
      end
      "narrow": case_name = "narrow";
      "mixed": begin
        case_name   = "mixed";
        figure_name = "mixed_samples_per_kcycle";
        figure_goal = CAMERA_RATE;
      end
      "edges": case_name = "edges";
      "axi": begin
        case_name                = "workload";
        u_memory.latency         = 40;
        u_memory.jitter          = 48;
        u_memory.ar_gaps         = 25;
        // Read data pauses often enough that tiles start out of step, so the
        // two result chains reach the top's receive buffers in every phase.
        u_memory.r_gaps          = 40;
        u_memory.aw_gaps         = 30;
        u_memory.w_gaps          = 30;
        u_memory.b_gaps          = 40;
        u_memory.read_error_pct  = 3;
        u_memory.write_error_pct = 5;
        u_command.gaps           = 20;
        u_status.gaps            = 30;
      end
      "commands": begin
        case_name      = "commands";
        u_command.gaps = 20;
        u_status.gaps  = 60;
      end
      "reset": case_name = "small";
      "signed": case_name = "fisheye_signed";
      default: stop({"unknown test ", test_name});
    endcase

    // plusargs override the test's settings
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("latency=%d", u_memory.latency));
    void'($value$plusargs("jitter=%d", u_memory.jitter));
    void'($value$plusargs("ar_gaps=%d", u_memory.ar_gaps));
    void'($value$plusargs("r_gaps=%d", u_memory.r_gaps));
    void'($value$plusargs("aw_gaps=%d", u_memory.aw_gaps));
    void'($value$plusargs("w_gaps=%d", u_memory.w_gaps));
    void'($value$plusargs("b_gaps=%d", u_memory.b_gaps));
    void'($value$plusargs("read_errors=%d", u_memory.read_error_pct));
    void'($value$plusargs("write_errors=%d", u_memory.write_error_pct));
    void'($value$plusargs("cmd_gaps=%d", u_command.gaps));
    void'($value$plusargs("sts_gaps=%d", u_status.gaps));
    if (u_memory.latency < 1) u_memory.latency = 1;
    u_memory.random_state  = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) | 32'h1;
    u_command.random_state = 32'h7f4a_7c15 ^ (seed * 32'h0001_0003) | 32'h1;
    u_status.random_state  = 32'hbf58_476d ^ (seed * 32'h0003_0001) | 32'h1;
    u_status.adjust        = u_memory.read_error_pct != 0 || u_memory.write_error_pct != 0;
    $display("test %s: case %s, period %0.3f ns, seed %0d, read latency %0d + %0d, gaps (%%) ar %0d r %0d aw %0d w %0d b %0d cmd %0d sts %0d, error responses (%%) read %0d write %0d",
             test_name, case_name, period_ns, seed, u_memory.latency, u_memory.jitter,
             u_memory.ar_gaps, u_memory.r_gaps, u_memory.aw_gaps, u_memory.w_gaps, u_memory.b_gaps,
             u_command.gaps, u_status.gaps, u_memory.read_error_pct, u_memory.write_error_pct);
    if (failed) $finish;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // the first reset is asserted before the first edge
    #(period_ns * 0.25);
    assert_reset("start of run");

    if (test_name == "reset") begin
      run_reset_test();
    end else if (test_name == "signed") begin
      run_signed_test();
    end else if (test_name == "edges") begin
      run_edges_test();
    end else if (test_name == "narrow") begin
      run_narrow_test();
    end else begin
      prepare(case_name);
      release_reset(8);
      run_to_end({"case ", case_name});
      if (figure_name != "") report_figure(figure_name, figure_goal);
    end

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("simulated %0.1f us in %0d cycles", $realtime / 1000.0, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
