module counters_gate_miter (
  input  logic rst_n,
  input  logic scan_en,
  input  logic snapshot,
  input  logic [1:0] stat_words,
  input  logic [3:0] stat_bits,
  input  logic [1:0] stat_uncorr
);

  logic clk;
  logic [2:0][47:0] copy_gold;
  logic [2:0][47:0] copy_mutant;

  proof_clock u_clock (
    .clk(clk)
  );

  fec_counters gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .stat_words(stat_words),
    .stat_bits(stat_bits),
    .stat_uncorr(stat_uncorr),
    .copy(copy_gold)
  );

  fec_counters_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .stat_words(stat_words),
    .stat_bits(stat_bits),
    .stat_uncorr(stat_uncorr),
    .copy(copy_mutant)
  );

  // the copy, and the live counts behind it
  always_comb begin
    assert (copy_gold == copy_mutant);
    assert (gold.live == mutant.live);
  end

endmodule

module proof_clock (
  output logic clk
);
endmodule
