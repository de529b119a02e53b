// ============================================================================
// dwe_part_queue.sv: four-entry result word queue
// ============================================================================

module dwe_part_queue #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  assign empty = (count == 3'd0);
  assign head  = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, push} - {2'd0, pop};
      assert (!(push && count[2]));
      assert (!(pop && empty));
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_word;
  end

endmodule
