// ============================================================================
// dwe_tb_status.sv: status stream checker
// ============================================================================

module dwe_tb_status (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  input  logic [31:0] sts_tdata,
  input  logic        sts_tvalid,
  output logic        sts_tready,
  input  logic        sts_tlast,

  input  int unsigned read_errors,
  input  int unsigned write_errors,

  output logic        done
);

  localparam int         DEPTH      = 4096;
  localparam logic [7:0] FRAME_DONE = 8'h81;

  // --------------------------------------------------------------------------
  // Settings, written by the bench while reset is asserted
  // --------------------------------------------------------------------------
  int unsigned gaps         = 0;
  logic        hold         = 1'b0;
  logic        adjust       = 1'b0;
  logic [31:0] random_state = 32'h5eed_0001;

  logic [35:0] words [0:DEPTH-1];
  int unsigned count = 0;

  int unsigned errors = 0;
  string       first_error = "";

  int unsigned received;
  int unsigned word_in_packet;
  logic [7:0]  packet_type;
  logic        waiting;
  logic [31:0] held_data;
  logic        held_last;
  logic        counted;
  int unsigned counted_read, counted_write;
  int unsigned base_read, base_write;

  assign done = received == count;

  function automatic logic [31:0] random_next();
    random_state = dwe_tb_pkg::xorshift(random_state);
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = dwe_tb_pkg::stamp(cycle, "status", message);
    $display("error: %s", dwe_tb_pkg::stamp(cycle, "status", message));
  endfunction

  function automatic logic [7:0] saturate(int unsigned value);
    return value > 255 ? 8'd255 : value[7:0];
  endfunction

  task automatic load(input string file);
    for (int i = 0; i < DEPTH; i++) words[i] = '1;
    $readmemh(file, words);
    count = 0;
    while (count < DEPTH && words[count][35:32] != 4'hF) count++;
  endtask

  task automatic clear();
    for (int i = 0; i < DEPTH; i++) words[i] = '1;
    count = 0;
  endtask

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  // The error counts of a frame are taken when its frame-done header first
  // shows, because the next frame cannot issue a read before that packet has
  // left.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_tready <= 1'b0;
      received       = 0;
      word_in_packet = 0;
      packet_type    = '0;
      waiting        = 1'b0;
      counted        = 1'b0;
      counted_read   = 0;
      counted_write  = 0;
      base_read      = 0;
      base_write     = 0;
    end else begin
      if (waiting && (!sts_tvalid || sts_tdata != held_data || sts_tlast != held_last))
        fail($sformatf("word changed before ready: was %0b_%08x, now valid %0b %0b_%08x",
                       held_last, held_data, sts_tvalid, sts_tlast, sts_tdata));

      if (sts_tvalid && word_in_packet == 0 && sts_tdata[31:24] == FRAME_DONE && !counted) begin
        counted       = 1'b1;
        counted_read  = read_errors;
        counted_write = write_errors;
      end

      if (sts_tvalid && sts_tready) begin
        if (word_in_packet == 0) packet_type = sts_tdata[31:24];
        if (received >= count) begin
          fail($sformatf("unexpected word %0b_%08x after the %0d expected", sts_tlast, sts_tdata, count));
        end else begin
          automatic logic [35:0] expected = words[received];
          if (adjust && packet_type == FRAME_DONE && word_in_packet == 2)
            expected[15:0] = {saturate(counted_read - base_read), saturate(counted_write - base_write)};
          if ({3'b000, sts_tlast, sts_tdata} != expected)
            fail($sformatf("word %0d: expected %0b_%08x, got %0b_%08x",
                           received, expected[32], expected[31:0], sts_tlast, sts_tdata));
        end
        received++;
        if (sts_tlast) begin
          if (packet_type == FRAME_DONE) begin
            base_read  = counted_read;
            base_write = counted_write;
            counted    = 1'b0;
          end
          word_in_packet = 0;
        end else begin
          word_in_packet++;
        end
      end

      waiting    = sts_tvalid && !sts_tready;
      held_data  = sts_tdata;
      held_last  = sts_tlast;
      sts_tready <= !hold && (random_next() % 100) >= gaps;
    end
  end

endmodule
