module gearbox_input_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic test_enable,
  input  logic [1:0][DATA_BITS-1:0] data_a,
  input  logic [1:0][DATA_BITS-1:0] data_b,
  input  logic valid_a,
  input  logic valid_b
);

  logic clk;
  logic [1:0][SYM_WIDTH-1:0] beat;
  logic [1:0] beat_valid;

  proof_clock u_clock (
    .clk(clk)
  );

  symbol_gearbox u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .data_a(data_a[0]),
    .valid_a(valid_a),
    .data_b(data_b[0]),
    .valid_b(valid_b),
    .beat(beat[0]),
    .beat_valid(beat_valid[0])
  );

  symbol_gearbox u_other (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .data_a(data_a[1]),
    .valid_a(valid_a),
    .data_b(data_b[1]),
    .valid_b(valid_b),
    .beat(beat[1]),
    .beat_valid(beat_valid[1])
  );

  // Words may differ while their valid is low. Slot b carries the later word of a beat, so its valid
  // comes only with slot a's.
  always_comb begin
    assume (valid_a || !valid_b);
    assume (!valid_a || data_a[0] == data_a[1]);
    assume (!valid_b || data_b[0] == data_b[1]);
  end

  always_comb begin
    assert (beat_valid[0] == beat_valid[1]);
    assert (!beat_valid[0] || beat[0] == beat[1]);
  end

endmodule
