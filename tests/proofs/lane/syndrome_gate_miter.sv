`include "gate_pair.svh"

module syndrome_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [1:0] enable,
  input  logic [1:0][WORD_BITS-1:0] word,
  input  logic word_valid
);

  logic [1:0] clk;
  logic [1:0] valid;

  gate_pair u_gates (
    .enable(enable),
    .busy({2{word_valid}} | valid),
    .gated_clk(clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    syndrome_unit u_module (
      .clk(clk[copy]),
      .rst_n(rst_n),
      .word(word[copy]),
      .word_valid(word_valid),
      .syndrome(),
      .parity(),
      .level_counts(),
      .rel_vector(),
      .hard_data(),
      .out_valid(valid[copy])
    );
  end

  // words may differ while their valid is low
  always_comb begin
    `TAKEN(word_valid, word);
  end

  always_comb begin
    assert (valid[0] == valid[1]);
    `KEPT(out_valid, syndrome);
    `KEPT(out_valid, parity);
    `KEPT(out_valid, level_counts);
    `KEPT(out_valid, rel_vector);
    `KEPT(out_valid, hard_data);
  end

endmodule
