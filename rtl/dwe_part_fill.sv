// ============================================================================
// dwe_part_fill.sv: fill chain port and tile-buffer write
// ============================================================================

module dwe_part_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        position,
  input  logic [79:0] inner_fill,
  output logic [79:0] outer_fill,
  output logic        fill_strobe,
  output logic        descriptor_strobe,
  output logic        flit_half,
  output logic        flit_part,
  output logic [51:0] descriptor_fields,
  output logic [3:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic        filter_enable
);

  logic [79:0] flit;

  // Header fields
  logic       flit_own;
  logic [1:0] flit_type;
  logic [5:0] flit_row;
  logic [2:0] flit_pair;
  logic       config_strobe;
  logic       lower_rows;
  logic       upper_rows;

  assign flit_own          = flit[79] && (flit[76] == position);
  assign flit_type         = flit[78:77];
  assign flit_half         = flit[75];
  assign flit_part         = flit[74];
  assign flit_row          = flit[74:69];
  assign flit_pair         = flit[68:66];
  assign fill_strobe       = flit_own && (flit_type == 2'd0);
  assign descriptor_strobe = flit_own && (flit_type == 2'd1);
  assign config_strobe     = flit_own && (flit_type == 2'd2);
  assign lower_rows        = fill_strobe && !flit_row[0];
  assign upper_rows        = fill_strobe && flit_row[0];

  // Descriptor payload: corners, box width and height less one
  assign descriptor_fields = {flit[57:48], flit[41:32], flit[31:0]};

  // Chain registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit       <= '0;
      outer_fill <= '0;
    end else begin
      flit       <= inner_fill;
      outer_fill <= flit;
    end
  end

  // Bank write enables and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 4'd0;
      filter_enable <= 1'b0;
    end else begin
      write_enable <= {upper_rows, upper_rows, lower_rows, lower_rows};
      if (config_strobe)
        filter_enable <= flit[0];
    end
  end

  // Bank write address and data
  always_ff @(posedge clk) begin
    if (fill_strobe) begin
      write_address <= {flit_half, flit_row[5:1], flit_pair};
      write_data    <= flit[63:0];
    end
  end

  // Write timing check
  logic       fill_expected;
  logic [8:0] fill_expected_address;

  // The SRAM captures the write registers on the edge after they load. A fill
  // is written two edges after its input register only if it reaches the
  // write registers exactly one cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_expected         <= 1'b0;
      fill_expected_address <= 9'd0;
    end else begin
      fill_expected         <= fill_strobe;
      fill_expected_address <= {flit_half, flit_row[5:1], flit_pair};
      assert (fill_expected == (write_enable != 4'd0));
      assert (!fill_expected || (write_address == fill_expected_address));
    end
  end

endmodule
