// ============================================================================
// dwe_part_return.sv: result packing, merging and credit flow
// ============================================================================

module dwe_part_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        position,
  input  logic        sample_valid,
  input  logic [7:0]  sample,
  input  logic        group_claim,
  output logic        group_free,
  output logic [31:0] inner_res_data,
  output logic        inner_res_valid,
  output logic        inner_res_last,
  output logic        inner_res_source,
  input  logic        inner_res_credit,
  input  logic [31:0] outer_res_data,
  input  logic        outer_res_valid,
  input  logic        outer_res_last,
  input  logic        outer_res_source,
  output logic        outer_res_credit
);

  // Chain input registers
  logic [31:0] outer_data;
  logic        outer_valid;
  logic        outer_last;
  logic        outer_source;
  logic        credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_data   <= 32'd0;
      outer_valid  <= 1'b0;
      outer_last   <= 1'b0;
      outer_source <= 1'b0;
      credit       <= 1'b0;
    end else begin
      outer_data   <= outer_res_data;
      outer_valid  <= outer_res_valid;
      outer_last   <= outer_res_last;
      outer_source <= outer_res_source;
      credit       <= inner_res_credit;
    end
  end

  // Packing, leftmost sample in bits [7:0]
  logic [23:0] packed_samples;
  logic [7:0]  sample_count;
  logic        own_push;
  logic [32:0] own_word;

  assign own_push = sample_valid && (sample_count[1:0] == 2'd3);
  assign own_word = {sample_count == 8'd255, sample, packed_samples};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= 8'd0;
    else if (sample_valid)
      sample_count <= sample_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (sample_valid)
      packed_samples <= {sample, packed_samples[23:8]};
  end

  // Own words and forwarded words
  logic        own_empty;
  logic [32:0] own_head;
  logic        own_pop;
  logic        forward_empty;
  logic [33:0] forward_head;
  logic        forward_pop;

  dwe_part_queue #(
    .WIDTH (33)
  ) u_own_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (own_push),
    .push_word (own_word),
    .pop       (own_pop),
    .empty     (own_empty),
    .head      (own_head)
  );

  dwe_part_queue #(
    .WIDTH (34)
  ) u_forward_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (outer_valid),
    .push_word ({outer_source, outer_last, outer_data}),
    .pop       (forward_pop),
    .empty     (forward_empty),
    .head      (forward_head)
  );

  // Merge, alternating when both wait
  logic [2:0] credits;
  logic       last_own;
  logic       send;
  logic       pick_forward;

  assign send         = (credits != 3'd0) && !(own_empty && forward_empty);
  assign pick_forward = !forward_empty && (own_empty || last_own);
  assign own_pop      = send && !pick_forward;
  assign forward_pop  = send && pick_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_res_data   <= 32'd0;
      inner_res_valid  <= 1'b0;
      inner_res_last   <= 1'b0;
      inner_res_source <= 1'b0;
      outer_res_credit <= 1'b0;
      last_own         <= 1'b0;
    end else begin
      inner_res_valid  <= send;
      outer_res_credit <= forward_pop;
      if (send) begin
        inner_res_data   <= pick_forward ? forward_head[31:0] : own_head[31:0];
        inner_res_last   <= pick_forward ? forward_head[32] : own_head[32];
        inner_res_source <= pick_forward ? forward_head[33] : position;
        last_own         <= !pick_forward;
      end
    end
  end

  // Credits toward the inner receiver and own queue reservations
  logic [2:0] reserved;

  assign group_free = !reserved[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits  <= 3'd4;
      reserved <= 3'd0;
    end else begin
      credits  <= credits + {2'd0, credit} - {2'd0, send};
      reserved <= reserved + {2'd0, group_claim} - {2'd0, own_pop};
      assert (credits <= 3'd4);
      assert (!(credit && (credits == 3'd4)));
      assert (reserved <= 3'd4);
      assert (!(group_claim && reserved[2]));
    end
  end

endmodule
