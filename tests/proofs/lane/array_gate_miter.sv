`include "gate_pair.svh"

// the lane's stage 8 as written, from the text that the runner cuts out of the lane
module array_stage
  import ifec_pkg::*;
(
  input  logic array_clk,
  input  logic core_rst_n,
  input  logic [LOW_SETS-1:0][SYN_BITS-1:0] low_syndrome,
  input  logic [HIGH_SETS-1:0][SYN_BITS-1:0] high_syndrome,
  input  logic [LRP_COUNT-1:0][REL_BITS-1:0] rel_7,
  input  logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_7,
  input  logic [EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] group_vector,
  input  logic parity_7,
  input  logic [DATA_BITS-1:0] hard_7,
  input  logic valid_7,
  output logic [TEST_PATTERNS-1:0][SCORE_BITS-1:0] lrp_score,
  output logic [TEST_PATTERNS-1:0][REL_BITS-1:0] error_rel,
  output logic [TEST_PATTERNS-1:0][SYN_BITS-1:0] error_syndrome,
  output logic [TEST_PATTERNS-1:0] fail,
  output logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_8,
  output logic parity_8,
  output logic [DATA_BITS-1:0] hard_8,
  output logic valid_8
);

`include "array_stage_body.svh"

endmodule

module array_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [1:0] enable,
  input  logic [1:0][LOW_SETS-1:0][SYN_BITS-1:0] low_syndrome,
  input  logic [1:0][HIGH_SETS-1:0][SYN_BITS-1:0] high_syndrome,
  input  logic [1:0][LRP_COUNT-1:0][REL_BITS-1:0] rel_7,
  input  logic [1:0][LRP_COUNT-1:0][SYN_BITS-1:0] column_7,
  input  logic [1:0][EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] group_vector,
  input  logic [1:0] parity_7,
  input  logic [1:0][DATA_BITS-1:0] hard_7,
  input  logic valid_7
);

  logic [1:0] clk;
  logic [1:0] valid;

  // the array gate's terms for stage 8, the rest of its enable is free
  gate_pair u_gates (
    .enable(enable),
    .busy({2{valid_7}} | valid),
    .gated_clk(clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    array_stage u_module (
      .array_clk(clk[copy]),
      .core_rst_n(rst_n),
      .low_syndrome(low_syndrome[copy]),
      .high_syndrome(high_syndrome[copy]),
      .rel_7(rel_7[copy]),
      .column_7(column_7[copy]),
      .group_vector(group_vector[copy]),
      .parity_7(parity_7[copy]),
      .hard_7(hard_7[copy]),
      .valid_7(valid_7),
      .lrp_score(),
      .error_rel(),
      .error_syndrome(),
      .fail(),
      .column_8(),
      .parity_8(),
      .hard_8(),
      .valid_8(valid[copy])
    );
  end

  always_comb begin
    `TAKEN(valid_7, low_syndrome);
    `TAKEN(valid_7, high_syndrome);
    `TAKEN(valid_7, rel_7);
    `TAKEN(valid_7, column_7);
    `TAKEN(valid_7, group_vector);
    `TAKEN(valid_7, parity_7);
    `TAKEN(valid_7, hard_7);
  end

  always_comb begin
    assert (valid[0] == valid[1]);
    `KEPT(valid_8, lrp_score);
    `KEPT(valid_8, error_rel);
    `KEPT(valid_8, error_syndrome);
    `KEPT(valid_8, fail);
    `KEPT(valid_8, column_8);
    `KEPT(valid_8, parity_8);
    `KEPT(valid_8, hard_8);
  end

endmodule
