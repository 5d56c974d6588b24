module lattice_encoder
  import gondel_pkg::*;
(
  input  logic        stripe_clk,
  input  logic        capture_clk,
  input  logic [13:0] coset,
  input  logic [31:0] read_data,
  output logic [31:0] word,
  output logic [23:0] level
);

  logic [13:0] coset_q;
  logic [23:0] label;
  logic [23:0] label_q;
  logic [31:0] word_q;
  logic [23:0] level_next;
  logic [23:0] level_q;

  // coset labels
  always_comb begin
    for (int n = 0; n < 24; n++) begin
      label[n] = ^(coset_q & LABEL_MASK[n]);
    end
  end

  always_ff @(posedge stripe_clk) begin
    coset_q <= coset;
    label_q <= label;
  end

  // codebook word, captured at the sram
  always_ff @(posedge capture_clk) begin
    word_q <= read_data;
  end

  // level index, mirrored by field bit 3
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      level_next[3*k +: 3] = (word_q[4*k +: 3] + label_q[3*k +: 3]) ^ {3{word_q[4*k+3]}};
    end
  end

  always_ff @(posedge stripe_clk) begin
    level_q <= level_next;
  end

  assign word = word_q;
  assign level = level_q;

endmodule
