`define KEPT(valid, path) assert (!u_gold.valid || u_gold.path == u_other.path)

module select_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic enable_gold,
  input  logic enable_other,
  input  logic [1:0][TEST_PATTERNS-1:0][SCORE_BITS-1:0] lrp_score,
  input  logic [1:0][TEST_PATTERNS-1:0][REL_BITS-1:0] error_rel,
  input  logic [1:0][TEST_PATTERNS-1:0][SYN_BITS-1:0] error_syndrome,
  input  logic [1:0][TEST_PATTERNS-1:0] fail,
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
  logic busy_gold;
  logic busy_other;

  proof_clock u_clock (
    .clk(clk)
  );

  // the slot gate's terms for the selector, as the lane has them
  ICGx1_ASAP7_75t_R u_gate_gold (
    .CLK(clk),
    .ENA(enable_gold | in_valid | busy_gold | valid_gold),
    .SE(1'b0),
    .GCLK(clk_gold)
  );

  ICGx1_ASAP7_75t_R u_gate_other (
    .CLK(clk),
    .ENA(enable_other | in_valid | busy_other | valid_other),
    .SE(1'b0),
    .GCLK(clk_other)
  );

  candidate_select u_gold (
    .clk(clk_gold),
    .rst_n(rst_n),
    .lrp_score(lrp_score[0]),
    .error_rel(error_rel[0]),
    .error_syndrome(error_syndrome[0]),
    .fail(fail[0]),
    .lrp_column(lrp_column[0]),
    .parity(parity[0]),
    .hard_data(hard_data[0]),
    .in_valid(in_valid),
    .finalists(),
    .lrp_column_out(),
    .parity_out(),
    .hard_data_out(),
    .out_valid(valid_gold),
    .busy(busy_gold)
  );

  candidate_select u_other (
    .clk(clk_other),
    .rst_n(rst_n),
    .lrp_score(lrp_score[1]),
    .error_rel(error_rel[1]),
    .error_syndrome(error_syndrome[1]),
    .fail(fail[1]),
    .lrp_column(lrp_column[1]),
    .parity(parity[1]),
    .hard_data(hard_data[1]),
    .in_valid(in_valid),
    .finalists(),
    .lrp_column_out(),
    .parity_out(),
    .hard_data_out(),
    .out_valid(valid_other),
    .busy(busy_other)
  );

  always_comb begin
    assume (!in_valid || lrp_score[0] == lrp_score[1]);
    assume (!in_valid || error_rel[0] == error_rel[1]);
    assume (!in_valid || error_syndrome[0] == error_syndrome[1]);
    assume (!in_valid || fail[0] == fail[1]);
    assume (!in_valid || lrp_column[0] == lrp_column[1]);
    assume (!in_valid || parity[0] == parity[1]);
    assume (!in_valid || hard_data[0] == hard_data[1]);
  end

  always_comb begin
    assert (u_gold.valid_9 == u_other.valid_9);
    `KEPT(valid_9, g_depth[2].node);
    `KEPT(valid_9, column_9);
    `KEPT(valid_9, parity_9);
    `KEPT(valid_9, hard_9);

    assert (valid_gold == valid_other);
    `KEPT(out_valid, finalists);
    `KEPT(out_valid, lrp_column_out);
    `KEPT(out_valid, parity_out);
    `KEPT(out_valid, hard_data_out);
  end

endmodule
