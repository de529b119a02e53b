// ============================================================================
// dwe_part_tb.sv: self-checking testbench of one dwe_part copy
// ============================================================================

module dwe_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FLITS     = 8192;
  localparam int MAX_WORDS     = 1024;
  localparam int CYCLE_LIMIT   = 150000;
  localparam int HOLD_CYCLES   = 200;
  localparam int HOLD_INTERVAL = 500;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  real    period_ns = 8.51;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b0;
  int     cycle     = 0;

  logic        position = 1'b0;
  logic [79:0] inner_fill = '0;
  logic [79:0] outer_fill;
  logic [31:0] inner_res_data;
  logic        inner_res_valid;
  logic        inner_res_last;
  logic        inner_res_source;
  logic        inner_res_credit = 1'b0;
  logic [31:0] outer_res_data   = '0;
  logic        outer_res_valid  = 1'b0;
  logic        outer_res_last   = 1'b0;
  logic        outer_res_source = 1'b0;
  logic        outer_res_credit;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  dwe_part dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .position         (position),
    .inner_fill       (inner_fill),
    .outer_fill       (outer_fill),
    .inner_res_data   (inner_res_data),
    .inner_res_valid  (inner_res_valid),
    .inner_res_last   (inner_res_last),
    .inner_res_source (inner_res_source),
    .inner_res_credit (inner_res_credit),
    .outer_res_data   (outer_res_data),
    .outer_res_valid  (outer_res_valid),
    .outer_res_last   (outer_res_last),
    .outer_res_source (outer_res_source),
    .outer_res_credit (outer_res_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(period_ns / 2.0) clk = !clk;

  // ==========================================================================
  // Case files and options
  // ==========================================================================

  string       test = "part_inner";
  int unsigned seed = 1;
  int unsigned drain_percent = 50;
  int unsigned holds = 1;
  logic [79:0] flits [MAX_FLITS];
  logic [32:0] expected [MAX_WORDS];
  logic [32:0] outer_words [MAX_WORDS];
  logic [31:0] params [4];
  int          flit_count;
  int          own_count;
  int          outer_count;
  int          errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) $finish;
  endtask

  // ==========================================================================
  // Fill chain driver
  // ==========================================================================

  int flit_index   = 0;
  int own_started  = 0;
  int own_finished = 0;
  bit driving      = 1'b0;

  function automatic bit own_fill(input logic [79:0] flit);
    return flit[79] && flit[78:77] == 2'd0 && flit[76] == position;
  endfunction

  function automatic bit own_tile_end(input logic [79:0] flit);
    return flit[79] && flit[78:77] == 2'd1 && flit[76] == position && flit[74];
  endfunction

  function automatic bit own_configuration(input logic [79:0] flit);
    return flit[79] && flit[78:77] == 2'd2 && flit[76] == position;
  endfunction

  // Late enable: the copy's enabling flit is held back until its first tile
  // has been described and enable_delay more cycles have passed.
  int          enable_delay = 0;
  int          delay_left   = 0;
  bit          enable_held  = 1'b0;
  bit          enabled      = 1'b0;
  bit          ever_enabled = 1'b0;
  logic [79:0] held_flit;

  task automatic send(input logic [79:0] flit);
    inner_fill <= flit;
    if (own_tile_end(flit)) begin
      own_started++;
      if (enable_held && own_started == 1) delay_left = enable_delay;
    end
    if (own_configuration(flit)) begin
      enabled = flit[0];
      if (flit[0]) ever_enabled = 1'b1;
    end
  endtask

  // A half is given a new tile only once its previous tile has left the copy
  always @(posedge clk) begin
    inner_fill <= '0;
    if (driving && enable_held && own_started >= 1) begin
      if (delay_left > 0) begin
        delay_left--;
      end else begin
        send(held_flit);
        enable_held = 1'b0;
      end
    end else if (driving && flit_index < flit_count
                 && !(own_fill(flits[flit_index]) && own_started >= own_finished + 2)
                 && $urandom_range(99) < 80) begin
      if (enable_delay > 0 && !ever_enabled && !enable_held
          && own_configuration(flits[flit_index]) && flits[flit_index][0]) begin
        held_flit   = flits[flit_index];
        enable_held = 1'b1;
      end else begin
        send(flits[flit_index]);
      end
      flit_index++;
    end
  end

  // Outer edge repeats the inner edge two registers later
  logic [79:0] fill_history [2];
  always @(posedge clk) begin
    if (rst_n && driving && outer_fill !== fill_history[1])
      fail($sformatf("outer_fill %h, expected %h", outer_fill, fill_history[1]));
    fill_history[1] <= fill_history[0];
    fill_history[0] <= inner_fill;
  end

  // ==========================================================================
  // Stand-in outer copy
  // ==========================================================================

  int outer_sent    = 0;
  int outer_credits = 4;

  always @(posedge clk) begin
    automatic int credits = outer_credits + (outer_res_credit ? 1 : 0);
    if (rst_n && outer_res_credit && position)
      fail("outer_res_credit from an outer copy");
    if (credits > 4)
      fail("outer_res_credit without a forwarded word");
    if (driving && !position && credits > 0 && outer_sent < outer_count
        && $urandom_range(99) < 30) begin
      outer_res_valid  <= 1'b1;
      outer_res_data   <= outer_words[outer_sent][31:0];
      outer_res_last   <= outer_words[outer_sent][32];
      outer_res_source <= 1'b1;
      outer_sent++;
      credits--;
    end else begin
      outer_res_valid  <= 1'b0;
      outer_res_data   <= $urandom();
      outer_res_last   <= $urandom_range(1);
      outer_res_source <= $urandom_range(1);
    end
    outer_credits = credits;
  end

  // ==========================================================================
  // Receiver: 4-word buffer, credits with gaps and long holds
  // ==========================================================================

  int   buffered       = 0;
  int   own_received   = 0;
  int   outer_received = 0;
  int   hold_left      = 0;
  int   next_hold      = HOLD_INTERVAL;
  int   held_tiles     = 0;
  int   pair_left      = 0;
  bit   pair_own       = 1'b0;
  bit   pair_forward   = 1'b0;
  int   pairs_checked  = 0;

  // Port history in cycles at the pins. Entry k holds the count up to k
  // cycles before the one being judged.
  int   credits_raised [4] = '{default: 0};
  int   forwards_offered [4] = '{default: 0};
  int   words_sent     = 0;
  int   forwards_sent  = 0;
  bit   last_sent_own  = 1'b0;
  int   stalls_checked = 0;

  always @(posedge clk) begin
    automatic int  credits_held;
    automatic int  forwards_waiting;
    automatic bit  own_word;

    inner_res_credit <= 1'b0;

    // A credit or a forwarded word can carry a word three cycles after it
    // reaches the pins.
    for (int k = 3; k > 0; k--) begin
      credits_raised[k]   = credits_raised[k - 1];
      forwards_offered[k] = forwards_offered[k - 1];
    end
    credits_raised[0]   += int'(rst_n && inner_res_credit);
    forwards_offered[0] += int'(rst_n && outer_res_valid && !position);
    credits_held     = 4 - words_sent + credits_raised[3];
    forwards_waiting = forwards_offered[3] - forwards_sent;

    // Credit rules of the sender
    if (rst_n && inner_res_valid && credits_held <= 0)
      fail("result word sent without a credit");
    if (rst_n && !inner_res_valid && credits_held > 0 && forwards_waiting > 0)
      fail("no word sent with a credit held and a forwarded word waiting");
    if (rst_n && credits_held > 0 && forwards_waiting > 0)
      stalls_checked++;
    if (rst_n && outer_res_credit !== (inner_res_valid && !position && inner_res_source))
      fail("outer_res_credit not raised with exactly the forwarded words");

    // arrivals
    if (rst_n && inner_res_valid) begin
      own_word = (inner_res_source == position);
      if (buffered == 4) fail("receiver buffer overflow");
      buffered++;
      words_sent++;

      // An own word is followed by a forwarded word whenever one waits
      if (own_word && last_sent_own && forwards_waiting > 0)
        fail("two own words sent while a forwarded word waited");
      last_sent_own = own_word;

      // Both kinds wait after a hold, so its first two words hold one of each
      if (pair_left > 0) begin
        if (own_word) pair_own = 1'b1;
        else pair_forward = 1'b1;
        pair_left--;
        if (pair_left == 0) begin
          if (!(pair_own && pair_forward))
            fail("first two words after a hold are not one own and one forwarded");
          pairs_checked++;
        end
      end

      if (own_word) begin
        if (!ever_enabled)
          fail("own word from a copy that was never enabled");
        if (own_received >= own_count)
          fail("extra own word");
        else if ({inner_res_last, inner_res_data} !== expected[own_received])
          fail($sformatf("own word %0d (tile %0d word %0d) last,data %h, expected %h", own_received,
                         own_received / 64, own_received % 64, {inner_res_last, inner_res_data},
                         expected[own_received]));
        if (inner_res_last) own_finished++;
        own_received++;
      end else if (position) begin
        fail("word with source 0 from an outer copy");
      end else begin
        forwards_sent++;
        if (outer_received >= outer_sent)
          fail("forwarded word that was never sent");
        else if ({inner_res_last, inner_res_data} !== outer_words[outer_received])
          fail($sformatf("forwarded word %0d last,data %h, expected %h", outer_received,
                         {inner_res_last, inner_res_data}, outer_words[outer_received]));
        outer_received++;
      end
    end

    // A copy that was enabled through a whole hold with work in hand has own
    // words waiting when the hold ends.
    if (holds != 0 && driving && cycle == next_hold) begin
      hold_left  = HOLD_CYCLES;
      next_hold  = cycle + HOLD_CYCLES + HOLD_INTERVAL;
      held_tiles = enabled ? own_started : 0;
    end
    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0 && !position && enabled && held_tiles * 64 - own_received >= 4
          && forwards_waiting >= 2) begin
        pair_left    = 2;
        pair_own     = 1'b0;
        pair_forward = 1'b0;
      end
    end else if (buffered > 0 && $urandom_range(99) < drain_percent) begin
      buffered--;
      inner_res_credit <= 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: own %0d of %0d, forwarded %0d of %0d, flits %0d of %0d",
               own_received, own_count, outer_received, outer_count, flit_index, flit_count);
      $finish;
    end
  end

  initial begin
    string folder;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drain=%d", drain_percent));
    void'($value$plusargs("enable_delay=%d", enable_delay));
    void'($value$plusargs("holds=%d", holds));
    void'($urandom(seed));
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "flits.hex"}, flits, 0, params[1] - 1);
    $readmemh({folder, "expected.hex"}, expected, 0, params[2] - 1);
    $readmemh({folder, "outer.hex"}, outer_words, 0, params[3] > 0 ? params[3] - 1 : 0);
    position    = params[0][0];
    flit_count  = params[1];
    own_count   = params[2];
    outer_count = params[3];

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Reset state: nothing offered, no credit returned
    if (inner_res_valid || outer_res_credit || outer_fill != '0)
      fail("chain outputs active after reset");
    driving = 1'b1;

    wait (flit_index == flit_count && own_received == own_count && outer_received == outer_count);
    repeat (200) @(posedge clk);
    if (buffered != 0) fail("receiver buffer not drained");
    if (!position && holds != 0 && pairs_checked == 0) fail("no hold checked the merge order");
    if (!position && stalls_checked == 0) fail("no cycle checked the credit stall rule");
    $display("cycles %0d", cycle);
    $display("holds with merge order checked: %0d", pairs_checked);
    $display("cycles with the stall rule checked: %0d", stalls_checked);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
