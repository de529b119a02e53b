// ============================================================================
// four_state_memory.sv: AXI4 memory model for Icarus runs
// ============================================================================

module four_state_memory (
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

  output logic        idle
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WORDS           = 1 << 17;
  localparam int MAX_OUTSTANDING = 64;
  localparam int QUEUE_DEPTH     = 128;
  localparam int B_LATENCY       = 2;

  // Written by the bench before reset is released
  int unsigned latency = 64;

  // --------------------------------------------------------------------------
  // Contents
  // --------------------------------------------------------------------------
  // A word is an output word when both loads of the expected file agree,
  // because the two copies start from opposite fill values.
  logic [63:0] storage        [0:WORDS-1];
  logic [63:0] expected_zeros [0:WORDS-1];
  logic [63:0] expected_ones  [0:WORDS-1];
  logic        written        [0:WORDS-1];

  int unsigned errors = 0;
  string       first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = $sformatf("cycle %0d: memory: %s", cycle, message);
    $display("error: cycle %0d: memory: %s", cycle, message);
  endfunction

  function automatic logic listed(input int unsigned word);
    return expected_zeros[word] === expected_ones[word];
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
  endtask

  task automatic check_contents(output int unsigned listed_words, output int unsigned bad_words);
    listed_words = 0;
    bad_words    = 0;
    for (int i = 0; i < WORDS; i++)
      if (listed(i)) begin
        listed_words++;
        if (storage[i] !== expected_zeros[i] || !written[i]) begin
          bad_words++;
          if (bad_words <= 8)
            $display("error: word 0x%05x: expected %016x, memory %016x%s", i, expected_zeros[i], storage[i],
                     written[i] ? "" : ", never written");
        end
      end
  endtask

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic [16:0] read_word   [0:QUEUE_DEPTH-1];
  logic [2:0]  read_length [0:QUEUE_DEPTH-1];
  longint      read_due    [0:QUEUE_DEPTH-1];
  int unsigned read_head, read_count, read_beat, read_slot;

  logic [16:0] aw_word [0:QUEUE_DEPTH-1];
  int unsigned aw_head, aw_count;

  logic [63:0] w_data [0:QUEUE_DEPTH-1];
  int unsigned w_head, w_count, w_phase;

  longint      b_due [0:QUEUE_DEPTH-1];
  int unsigned b_head, b_count;

  int unsigned target;

  assign idle = read_count == 0 && aw_count == 0 && w_count == 0 && b_count == 0 &&
                axi_rvalid !== 1'b1 && axi_bvalid !== 1'b1;

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  // Handshakes count only on known ones, so an unknown valid moves nothing.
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
      read_head  = 0;
      read_count = 0;
      read_beat  = 0;
      aw_head    = 0;
      aw_count   = 0;
      w_head     = 0;
      w_count    = 0;
      w_phase    = 0;
      b_head     = 0;
      b_count    = 0;
    end else begin

      // read address
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (^{axi_araddr, axi_arlen} === 1'bx)
          fail($sformatf("read address %h length %h unknown", axi_araddr, axi_arlen));
        else if (axi_arlen > 7 || axi_araddr[2:0] != 0 || axi_araddr >= WORDS * 8)
          fail($sformatf("read burst addr 0x%08x len %0d", axi_araddr, axi_arlen));
        if (read_count >= MAX_OUTSTANDING)
          fail($sformatf("read burst accepted with %0d outstanding", read_count));
        read_slot              = (read_head + read_count) % QUEUE_DEPTH;
        read_word[read_slot]   = axi_araddr[19:3];
        read_length[read_slot] = axi_arlen[2:0];
        read_due[read_slot]    = cycle + longint'(latency);
        read_count++;
      end

      // read data
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        if (read_beat == read_length[read_head]) begin
          read_beat  = 0;
          read_head  = (read_head + 1) % QUEUE_DEPTH;
          read_count--;
        end else begin
          read_beat++;
        end
      end
      if (axi_rvalid !== 1'b1 || axi_rready === 1'b1) begin
        if (read_count > 0 && read_due[read_head] <= cycle + 1) begin
          axi_rvalid <= 1'b1;
          axi_rdata  <= storage[read_word[read_head] + 17'(read_beat)];
          axi_rresp  <= 2'b00;
          axi_rlast  <= read_beat == read_length[read_head];
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast  <= 1'b0;
        end
      end

      // write address
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        if (^{axi_awaddr, axi_awlen} === 1'bx)
          fail($sformatf("write address %h length %h unknown", axi_awaddr, axi_awlen));
        else if (axi_awlen != 1 || axi_awaddr[3:0] != 0 || axi_awaddr >= WORDS * 8)
          fail($sformatf("write burst addr 0x%08x len %0d", axi_awaddr, axi_awlen));
        aw_word[(aw_head + aw_count) % QUEUE_DEPTH] = axi_awaddr[19:3];
        aw_count++;
      end

      // write data
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        if (axi_wlast !== (w_phase == 1))
          fail($sformatf("WLAST %b on beat %0d of a two-beat burst", axi_wlast, w_phase));
        w_data[(w_head + w_count) % QUEUE_DEPTH] = axi_wdata;
        w_count++;
        w_phase ^= 1;
      end

      // complete bursts in order
      while (aw_count > 0 && w_count >= 2) begin
        for (int beat = 0; beat < 2; beat++) begin
          target = aw_word[aw_head] + beat;
          if (!listed(target))
            fail($sformatf("write to word 0x%05x, not an output word", target));
          storage[target] = w_data[(w_head + beat) % QUEUE_DEPTH];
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
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        b_head = (b_head + 1) % QUEUE_DEPTH;
        b_count--;
      end
      if (axi_bvalid !== 1'b1 || axi_bready === 1'b1) begin
        axi_bvalid <= b_count > 0 && b_due[b_head] <= cycle + 1;
        axi_bresp  <= 2'b00;
      end

      axi_arready <= 1'b1;
      axi_awready <= aw_count < QUEUE_DEPTH - 4;
      axi_wready  <= w_count < QUEUE_DEPTH - 4;
    end
  end

endmodule
