// ============================================================================
// dwe_tb_command.sv: command stream driver
// ============================================================================

module dwe_tb_command (
  input  logic        clk,
  input  logic        rst_n,

  output logic [31:0] cmd_tdata,
  output logic        cmd_tvalid,
  output logic        cmd_tlast,
  input  logic        cmd_tready,

  output logic        done
);

  localparam int DEPTH = 1 << 16;

  // --------------------------------------------------------------------------
  // Settings, written by the bench while reset is asserted
  // --------------------------------------------------------------------------
  int unsigned gaps         = 0;
  int unsigned start_after  = 1;
  logic [31:0] random_state = 32'h0bad_cafe;

  // Entries hold {tlast, tdata}, and the first entry with a top digit of F ends the stream
  logic [35:0] words [0:DEPTH-1];
  int unsigned count = 0;

  int unsigned accepted;
  int unsigned release_edges;

  assign done = accepted == count && !cmd_tvalid;

  function automatic logic [31:0] random_next();
    random_state = dwe_tb_pkg::xorshift(random_state);
    return random_state;
  endfunction

  task automatic clear();
    for (int i = 0; i < DEPTH; i++) words[i] = '1;
    count = 0;
  endtask

  task automatic load(input string file);
    clear();
    $readmemh(file, words);
    while (count < DEPTH && words[count][35:32] != 4'hF) count++;
  endtask

  task automatic append(input logic last, input logic [31:0] data);
    words[count] = {3'b000, last, data};
    count++;
  endtask

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  // Data lines carry noise while valid is low, so that a design sampling data
  // without valid fails. The first word after release ignores the gap setting.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_tvalid <= 1'b0;
      cmd_tdata  <= '0;
      cmd_tlast  <= 1'b0;
      accepted      = 0;
      release_edges = 0;
    end else begin
      if (release_edges < 1000) release_edges++;
      if (cmd_tvalid && cmd_tready) accepted++;
      if (!cmd_tvalid || cmd_tready) begin
        if (accepted < count && release_edges >= start_after &&
            ((accepted == 0 && release_edges == start_after) || (random_next() % 100) >= gaps)) begin
          cmd_tvalid <= 1'b1;
          cmd_tdata  <= words[accepted][31:0];
          cmd_tlast  <= words[accepted][32];
        end else begin
          cmd_tvalid <= 1'b0;
          cmd_tdata  <= random_next();
          cmd_tlast  <= random_state[7];
        end
      end
    end
  end

endmodule
