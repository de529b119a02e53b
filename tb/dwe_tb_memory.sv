// ============================================================================
// dwe_tb_memory.sv: AXI4 memory model with protocol checks
// ============================================================================

module dwe_tb_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  output logic        idle,
  output int unsigned read_errors,
  output int unsigned write_errors
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int          WORDS           = 1 << 17;
  localparam longint      BYTES           = 64'(WORDS) * 8;
  // At most 64 read bursts may be outstanding. The queue holds twice that, so
  // that a burst beyond the bound is reported and never lost.
  localparam int          MAX_OUTSTANDING = 64;
  localparam int          QUEUE_DEPTH     = 128;
  localparam int          WRITE_AHEAD     = 32;
  localparam int          B_LATENCY       = 2;
  localparam logic [1:0]  SLVERR          = 2'b10;

  // --------------------------------------------------------------------------
  // Settings, written by the bench before reset is released
  // --------------------------------------------------------------------------
  // Gaps and error rates are in percent, drawn afresh each cycle or beat
  int unsigned latency         = 64;
  int unsigned jitter          = 0;
  int unsigned ar_gaps         = 0;
  int unsigned r_gaps          = 0;
  int unsigned aw_gaps         = 0;
  int unsigned w_gaps          = 0;
  int unsigned b_gaps          = 0;
  int unsigned read_error_pct  = 0;
  int unsigned write_error_pct = 0;
  logic [31:0] random_state    = 32'h1234_5678;
  logic [31:0] base            = '0;

  // --------------------------------------------------------------------------
  // Contents
  // --------------------------------------------------------------------------
  // A word is listed in expected.hex when both loads of the file agree,
  // because the two copies start from opposite fill values.
  logic [63:0] storage        [0:WORDS-1];
  logic [63:0] expected_zeros [0:WORDS-1];
  logic [63:0] expected_ones  [0:WORDS-1];
  logic        written        [0:WORDS-1];

  int unsigned errors = 0;
  string       first_error = "";
  int unsigned mismatch_notes = 0;

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic [31:0] read_address [0:QUEUE_DEPTH-1];
  logic [7:0]  read_length  [0:QUEUE_DEPTH-1];
  longint      read_due     [0:QUEUE_DEPTH-1];
  int unsigned read_head, read_count, read_beat;

  logic [31:0] aw_address [0:QUEUE_DEPTH-1];
  int unsigned aw_head, aw_count;

  logic [63:0] w_data [0:QUEUE_DEPTH-1];
  int unsigned w_head, w_count, w_phase;

  longint      b_due [0:QUEUE_DEPTH-1];
  int unsigned b_head, b_count;

  longint      ar_total, r_total, aw_total, w_total, b_total;
  int unsigned read_error_count, write_error_count;

  logic        ar_waiting, aw_waiting, w_waiting;
  logic [31:0] ar_held_address, aw_held_address;
  logic [7:0]  ar_held_length, aw_held_length;
  logic [63:0] w_held_data;
  logic        w_held_last;

  assign idle = read_count == 0 && aw_count == 0 && w_count == 0 && b_count == 0 &&
                !axi_rvalid && !axi_bvalid;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [31:0] random_next();
    random_state = dwe_tb_pkg::xorshift(random_state);
    return random_state;
  endfunction

  function automatic logic chance(int unsigned percent);
    if (percent == 0) return 1'b0;
    return (random_next() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = dwe_tb_pkg::stamp(cycle, "memory", message);
    $display("error: %s", dwe_tb_pkg::stamp(cycle, "memory", message));
  endfunction

  function automatic logic listed(int unsigned word);
    return expected_zeros[word] == expected_ones[word];
  endfunction

  task automatic load(input string memory_file, input string expected_file);
    for (int i = 0; i < WORDS; i++) begin
      storage[i]        = '0;
      expected_zeros[i] = '0;
      expected_ones[i]  = '1;
      written[i]        = 1'b0;
    end
    $readmemh(memory_file, storage);
    $readmemh(expected_file, expected_zeros);
    $readmemh(expected_file, expected_ones);
    mismatch_notes = 0;
  endtask

  // Compare every listed word, and require that each was written
  task automatic check_contents(output int unsigned listed_words, output int unsigned bad_words);
    listed_words = 0;
    bad_words    = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (listed(i)) begin
        listed_words++;
        if (storage[i] != expected_zeros[i] || !written[i]) begin
          bad_words++;
          if (bad_words <= 8) begin
            string remark = written[i] ? "" : ", never written";
            $display("error: word 0x%05x (byte 0x%08x): expected %016x, memory %016x%s",
                     i, base + 32'(i * 8), expected_zeros[i], storage[i], remark);
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= '0;
      axi_rresp   <= '0;
      axi_rlast   <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= '0;
      read_errors  <= 0;
      write_errors <= 0;
      read_head = 0;
      read_count = 0;
      read_beat = 0;
      aw_head = 0;
      aw_count = 0;
      w_head = 0;
      w_count = 0;
      w_phase = 0;
      b_head = 0;
      b_count = 0;
      ar_total = 0;
      r_total = 0;
      aw_total = 0;
      w_total = 0;
      b_total = 0;
      read_error_count = 0;
      write_error_count = 0;
      ar_waiting = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
    end else begin

      // payload held while valid waits for ready
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_held_address || axi_arlen != ar_held_length))
        fail($sformatf("AR changed before ready: was addr 0x%08x len %0d, now valid %0b addr 0x%08x len %0d",
                       ar_held_address, ar_held_length, axi_arvalid, axi_araddr, axi_arlen));
      if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_held_address || axi_awlen != aw_held_length))
        fail($sformatf("AW changed before ready: was addr 0x%08x len %0d, now valid %0b addr 0x%08x len %0d",
                       aw_held_address, aw_held_length, axi_awvalid, axi_awaddr, axi_awlen));
      if (w_waiting && (!axi_wvalid || axi_wdata != w_held_data || axi_wlast != w_held_last))
        fail($sformatf("W changed before ready: was data %016x last %0b, now valid %0b data %016x last %0b",
                       w_held_data, w_held_last, axi_wvalid, axi_wdata, axi_wlast));
      ar_waiting      = axi_arvalid && !axi_arready;
      aw_waiting      = axi_awvalid && !axi_awready;
      w_waiting       = axi_wvalid && !axi_wready;
      ar_held_address = axi_araddr;
      ar_held_length  = axi_arlen;
      aw_held_address = axi_awaddr;
      aw_held_length  = axi_awlen;
      w_held_data     = axi_wdata;
      w_held_last     = axi_wlast;

      // read address
      if (axi_arvalid && axi_arready) begin
        automatic longint first = 64'(axi_araddr) - 64'(base);
        automatic longint bytes = 64'(axi_arlen + 1) * 8;
        ar_total++;
        if (axi_arlen > 7)
          fail($sformatf("ARLEN %0d above 7 (addr 0x%08x)", axi_arlen, axi_araddr));
        if (axi_araddr[2:0] != 0)
          fail($sformatf("read address 0x%08x not a multiple of 8", axi_araddr));
        if ((64'(axi_araddr) % 4096) + bytes > 4096)
          fail($sformatf("read burst crosses 4 KB: addr 0x%08x len %0d", axi_araddr, axi_arlen));
        if (first < 0 || first + bytes > BYTES)
          fail($sformatf("read burst outside memory: addr 0x%08x len %0d", axi_araddr, axi_arlen));
        if (read_count >= MAX_OUTSTANDING)
          fail($sformatf("read burst accepted with %0d already outstanding (addr 0x%08x)",
                         read_count, axi_araddr));
        if (read_count >= QUEUE_DEPTH)
          fail($sformatf("read burst dropped, model queue of %0d full (addr 0x%08x)", QUEUE_DEPTH, axi_araddr));
        else begin
          automatic int unsigned slot = (read_head + read_count) % QUEUE_DEPTH;
          automatic int unsigned delay;
          read_address[slot] = axi_araddr - base;
          read_length[slot]  = axi_arlen & 8'h07;
          delay              = jitter == 0 ? latency : latency + random_next() % (jitter + 1);
          read_due[slot]     = cycle + longint'(delay);
          read_count++;
        end
      end

      // read data
      if (axi_rvalid && axi_rready) begin
        r_total++;
        if (axi_rresp != 0) read_error_count++;
        if (read_beat == int'(read_length[read_head])) begin
          read_beat  = 0;
          read_head  = (read_head + 1) % QUEUE_DEPTH;
          read_count--;
        end else begin
          read_beat++;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (read_count > 0 && read_due[read_head] <= cycle + 1 && !chance(r_gaps)) begin
          automatic longint word = (64'(read_address[read_head]) / 8 + 64'(read_beat)) % 64'(WORDS);
          axi_rvalid <= 1'b1;
          axi_rdata  <= storage[17'(word)];
          axi_rresp  <= chance(read_error_pct) ? SLVERR : 2'b00;
          axi_rlast  <= read_beat == int'(read_length[read_head]);
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast  <= 1'b0;
        end
      end

      // write address
      if (axi_awvalid && axi_awready) begin
        aw_total++;
        if (axi_awlen != 1)
          fail($sformatf("AWLEN %0d, not 1 (addr 0x%08x)", axi_awlen, axi_awaddr));
        if (axi_awaddr[3:0] != 0)
          fail($sformatf("write address 0x%08x not a multiple of 16", axi_awaddr));
        if (axi_awaddr < base || 64'(axi_awaddr - base) + 16 > BYTES)
          fail($sformatf("write burst outside memory: addr 0x%08x", axi_awaddr));
        aw_address[(aw_head + aw_count) % QUEUE_DEPTH] = axi_awaddr - base;
        aw_count++;
      end

      // write data
      if (axi_wvalid && axi_wready) begin
        w_total++;
        if (axi_wlast != (w_phase == 1))
          fail($sformatf("WLAST %0b on beat %0d of a two-beat burst", axi_wlast, w_phase));
        w_data[(w_head + w_count) % QUEUE_DEPTH] = axi_wdata;
        w_count++;
        w_phase ^= 1;
      end

      // complete bursts in order
      while (aw_count > 0 && w_count >= 2) begin
        automatic int unsigned word = (aw_address[aw_head] / 8) % WORDS;
        for (int beat = 0; beat < 2; beat++) begin
          automatic logic [63:0] data = w_data[(w_head + beat) % QUEUE_DEPTH];
          automatic int unsigned target = (word + beat) % WORDS;
          if (!listed(target))
            fail($sformatf("write to word 0x%05x (byte 0x%08x), not an output word, data %016x",
                           target, base + target * 8, data));
          else if (data != expected_zeros[target] && mismatch_notes < 4) begin
            mismatch_notes++;
            $display("note: cycle %0d: word 0x%05x (byte 0x%08x) written %016x, expected %016x",
                     cycle, target, base + target * 8, data, expected_zeros[target]);
          end
          storage[target] = data;
          written[target] = 1'b1;
        end
        aw_head = (aw_head + 1) % QUEUE_DEPTH;
        aw_count--;
        w_head  = (w_head + 2) % QUEUE_DEPTH;
        w_count -= 2;
        b_due[(b_head + b_count) % QUEUE_DEPTH] = cycle + longint'(B_LATENCY);
        b_count++;
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        b_total++;
        if (axi_bresp != 0) write_error_count++;
        b_head = (b_head + 1) % QUEUE_DEPTH;
        b_count--;
      end
      if (!axi_bvalid || axi_bready) begin
        if (b_count > 0 && b_due[b_head] <= cycle + 1 && !chance(b_gaps)) begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= chance(write_error_pct) ? SLVERR : 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      // ready for the next cycle; queues push back when full
      axi_arready  <= !chance(ar_gaps);
      axi_awready  <= aw_count < QUEUE_DEPTH - 2 && !chance(aw_gaps);
      axi_wready   <= w_count < WRITE_AHEAD && !chance(w_gaps);
      read_errors  <= read_error_count;
      write_errors <= write_error_count;
    end
  end

endmodule
