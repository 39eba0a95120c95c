`define KEPT(valid, path) assert (!u_gold.valid || u_gold.path == u_other.path)

module syndrome_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic enable_gold,
  input  logic enable_other,
  input  logic [WORD_BITS-1:0] word_gold,
  input  logic [WORD_BITS-1:0] word_other,
  input  logic word_valid
);

  logic clk;
  logic clk_gold;
  logic clk_other;
  logic valid_gold;
  logic valid_other;

  proof_clock u_clock (
    .clk(clk)
  );

  // each copy is clocked at least while its own valid terms are set
  ICGx1_ASAP7_75t_R u_gate_gold (
    .CLK(clk),
    .ENA(enable_gold | word_valid | valid_gold),
    .SE(1'b0),
    .GCLK(clk_gold)
  );

  ICGx1_ASAP7_75t_R u_gate_other (
    .CLK(clk),
    .ENA(enable_other | word_valid | valid_other),
    .SE(1'b0),
    .GCLK(clk_other)
  );

  syndrome_unit u_gold (
    .clk(clk_gold),
    .rst_n(rst_n),
    .word(word_gold),
    .word_valid(word_valid),
    .syndrome(),
    .parity(),
    .level_counts(),
    .rel_vector(),
    .hard_data(),
    .out_valid(valid_gold)
  );

  syndrome_unit u_other (
    .clk(clk_other),
    .rst_n(rst_n),
    .word(word_other),
    .word_valid(word_valid),
    .syndrome(),
    .parity(),
    .level_counts(),
    .rel_vector(),
    .hard_data(),
    .out_valid(valid_other)
  );

  // words may differ while their valid is low
  always_comb begin
    assume (!word_valid || word_gold == word_other);
  end

  always_comb begin
    assert (valid_gold == valid_other);
    `KEPT(out_valid, syndrome);
    `KEPT(out_valid, parity);
    `KEPT(out_valid, level_counts);
    `KEPT(out_valid, rel_vector);
    `KEPT(out_valid, hard_data);
  end

endmodule
