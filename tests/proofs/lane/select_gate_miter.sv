`include "gate_pair.svh"

module select_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [1:0] enable,
  input  logic [1:0][TEST_PATTERNS-1:0][SCORE_BITS-1:0] lrp_score,
  input  logic [1:0][TEST_PATTERNS-1:0][REL_BITS-1:0] error_rel,
  input  logic [1:0][TEST_PATTERNS-1:0][SYN_BITS-1:0] error_syndrome,
  input  logic [1:0][TEST_PATTERNS-1:0] fail,
  input  logic [1:0][LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column,
  input  logic [1:0] parity,
  input  logic [1:0][DATA_BITS-1:0] hard_data,
  input  logic in_valid
);

  logic [1:0] clk;
  logic [1:0] valid;
  logic [1:0] busy;

  // the slot gate's terms for the selector, as the lane has them
  gate_pair u_gates (
    .enable(enable),
    .busy({2{in_valid}} | busy | valid),
    .gated_clk(clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    candidate_select u_module (
      .clk(clk[copy]),
      .rst_n(rst_n),
      .lrp_score(lrp_score[copy]),
      .error_rel(error_rel[copy]),
      .error_syndrome(error_syndrome[copy]),
      .fail(fail[copy]),
      .lrp_column(lrp_column[copy]),
      .parity(parity[copy]),
      .hard_data(hard_data[copy]),
      .in_valid(in_valid),
      .finalists(),
      .lrp_column_out(),
      .parity_out(),
      .hard_data_out(),
      .out_valid(valid[copy]),
      .busy(busy[copy])
    );
  end

  always_comb begin
    `TAKEN(in_valid, lrp_score);
    `TAKEN(in_valid, error_rel);
    `TAKEN(in_valid, error_syndrome);
    `TAKEN(in_valid, fail);
    `TAKEN(in_valid, lrp_column);
    `TAKEN(in_valid, parity);
    `TAKEN(in_valid, hard_data);
  end

  always_comb begin
    `SAME(valid_9);
    `KEPT(valid_9, g_depth[2].node);
    `KEPT(valid_9, column_9);
    `KEPT(valid_9, parity_9);
    `KEPT(valid_9, hard_9);

    assert (valid[0] == valid[1]);
    `KEPT(out_valid, finalists);
    `KEPT(out_valid, lrp_column_out);
    `KEPT(out_valid, parity_out);
    `KEPT(out_valid, hard_data_out);
  end

endmodule
