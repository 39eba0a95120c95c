`include "gate_pair.svh"

module correct_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [1:0] enable,
  input  logic [1:0][SCORE_BITS-1:0] score_limit,
  input  candidate_t [1:0][FINALISTS-1:0] finalists,
  input  logic [1:0][LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column,
  input  logic [1:0] parity,
  input  logic [1:0][DATA_BITS-1:0] hard_data,
  input  logic in_valid
);

  logic [1:0] clk;
  logic [1:0] valid;

  gate_pair u_gates (
    .enable(enable),
    .busy({2{in_valid}} | valid),
    .gated_clk(clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    word_correct u_module (
      .clk(clk[copy]),
      .rst_n(rst_n),
      .score_limit(score_limit[copy]),
      .finalists(finalists[copy]),
      .lrp_column(lrp_column[copy]),
      .parity(parity[copy]),
      .hard_data(hard_data[copy]),
      .in_valid(in_valid),
      .data(),
      .out_valid(valid[copy]),
      .corrected(),
      .corrected_bits(),
      .uncorrectable()
    );
  end

  always_comb begin
    `TAKEN(in_valid, score_limit);
    `TAKEN(in_valid, finalists);
    `TAKEN(in_valid, lrp_column);
    `TAKEN(in_valid, parity);
    `TAKEN(in_valid, hard_data);
  end

  // the event counts read these flags in every cycle
  always_comb begin
    assert (valid[0] == valid[1]);
    `KEPT(out_valid, data);
    `SAME(corrected);
    `SAME(corrected_bits);
    `SAME(uncorrectable);
  end

endmodule
