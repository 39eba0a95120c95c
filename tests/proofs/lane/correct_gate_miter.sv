`define KEPT(valid, path) assert (!u_gold.valid || u_gold.path == u_other.path)

module correct_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic enable_gold,
  input  logic enable_other,
  input  logic [1:0][SCORE_BITS-1:0] score_limit,
  input  candidate_t [1:0][FINALISTS-1:0] finalists,
  input  logic [1:0][LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column,
  input  logic [1:0] parity,
  input  logic [1:0][DATA_BITS-1:0] hard_data,
  input  logic in_valid
);

  logic clk;
  logic clk_gold;
  logic clk_other;
  logic valid_gold;
  logic valid_other;

  proof_clock u_clock (
    .clk(clk)
  );

  ICGx1_ASAP7_75t_R u_gate_gold (
    .CLK(clk),
    .ENA(enable_gold | in_valid | valid_gold),
    .SE(1'b0),
    .GCLK(clk_gold)
  );

  ICGx1_ASAP7_75t_R u_gate_other (
    .CLK(clk),
    .ENA(enable_other | in_valid | valid_other),
    .SE(1'b0),
    .GCLK(clk_other)
  );

  word_correct u_gold (
    .clk(clk_gold),
    .rst_n(rst_n),
    .score_limit(score_limit[0]),
    .finalists(finalists[0]),
    .lrp_column(lrp_column[0]),
    .parity(parity[0]),
    .hard_data(hard_data[0]),
    .in_valid(in_valid),
    .data(),
    .out_valid(valid_gold),
    .corrected(),
    .corrected_bits(),
    .uncorrectable()
  );

  word_correct u_other (
    .clk(clk_other),
    .rst_n(rst_n),
    .score_limit(score_limit[1]),
    .finalists(finalists[1]),
    .lrp_column(lrp_column[1]),
    .parity(parity[1]),
    .hard_data(hard_data[1]),
    .in_valid(in_valid),
    .data(),
    .out_valid(valid_other),
    .corrected(),
    .corrected_bits(),
    .uncorrectable()
  );

  always_comb begin
    assume (!in_valid || score_limit[0] == score_limit[1]);
    assume (!in_valid || finalists[0] == finalists[1]);
    assume (!in_valid || lrp_column[0] == lrp_column[1]);
    assume (!in_valid || parity[0] == parity[1]);
    assume (!in_valid || hard_data[0] == hard_data[1]);
  end

  // the event counts read these flags in every cycle
  always_comb begin
    assert (valid_gold == valid_other);
    `KEPT(out_valid, data);
    assert (u_gold.corrected == u_other.corrected);
    assert (u_gold.corrected_bits == u_other.corrected_bits);
    assert (u_gold.uncorrectable == u_other.uncorrectable);
  end

endmodule
