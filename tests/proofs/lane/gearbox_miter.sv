module gearbox_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic test_enable,
  input  logic [DATA_BITS-1:0] data_a,
  input  logic valid_a,
  input  logic [DATA_BITS-1:0] data_b,
  input  logic valid_b
);

  logic clk;
  logic [SYM_WIDTH-1:0] beat_gold;
  logic beat_valid_gold;
  logic [SYM_WIDTH-1:0] beat_mutant;
  logic beat_valid_mutant;

  proof_clock u_clock (
    .clk(clk)
  );

  symbol_gearbox u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .data_a(data_a),
    .valid_a(valid_a),
    .data_b(data_b),
    .valid_b(valid_b),
    .beat(beat_gold),
    .beat_valid(beat_valid_gold)
  );

  symbol_gearbox_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .data_a(data_a),
    .valid_a(valid_a),
    .data_b(data_b),
    .valid_b(valid_b),
    .beat(beat_mutant),
    .beat_valid(beat_valid_mutant)
  );

  // the deinterleaver writes and passes a beat only with its valid
  always_comb begin
    assert (beat_valid_gold == beat_valid_mutant);
    assert (!beat_valid_gold || beat_gold == beat_mutant);
  end

endmodule
