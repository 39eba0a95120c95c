module gearbox_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [DATA_BITS-1:0] data_a_gold,
  input  logic [DATA_BITS-1:0] data_a_mutant,
  input  logic [DATA_BITS-1:0] data_b_gold,
  input  logic [DATA_BITS-1:0] data_b_mutant,
  input  logic valid_a,
  input  logic valid_b
);

  logic clk;
  logic started;
  logic [SYM_WIDTH-1:0] beat_gold;
  logic [SYM_WIDTH-1:0] beat_mutant;
  logic beat_valid_gold;
  logic beat_valid_mutant;

  proof_clock u_clock (
    .clk(clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  symbol_gearbox gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .data_a(data_a_gold),
    .valid_a(valid_a),
    .data_b(data_b_gold),
    .valid_b(valid_b),
    .beat(beat_gold),
    .beat_valid(beat_valid_gold)
  );

  symbol_gearbox_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .data_a(data_a_mutant),
    .valid_a(valid_a),
    .data_b(data_b_mutant),
    .valid_b(valid_b),
    .beat(beat_mutant),
    .beat_valid(beat_valid_mutant)
  );

  // Words may differ while their valid is low. Slot b carries the later word of a pair, so its valid
  // comes only with slot a's.
  always_comb begin
    assume (started || !rst_n);
    assume (valid_a || !valid_b);
    assume (!valid_a || data_a_gold == data_a_mutant);
    assume (!valid_b || data_b_gold == data_b_mutant);
  end

  // beats match whenever they are valid
  always_comb begin
    assert (beat_valid_gold == beat_valid_mutant);
    assert (!beat_valid_gold || beat_gold == beat_mutant);
    assert (gold.held == mutant.held);
    assert ((gold.held & (gold.held - 1'b1)) == '0);
  end

  // held quads below the held count
  for (genvar quad = 0; quad < BUFFER_QUADS; quad++) begin : g_quad
    always_comb begin
      assert (gold.held[quad:0] != '0 || gold.buffer[quad] == mutant.buffer[quad]);
    end
  end

endmodule

module proof_clock (
  output logic clk
);
endmodule
