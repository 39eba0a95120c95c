`define KEPT(path) assert (!valid_gold || u_gold.path == u_other.path)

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
  input  logic enable_gold,
  input  logic enable_other,
  input  logic [1:0][LOW_SETS-1:0][SYN_BITS-1:0] low_syndrome,
  input  logic [1:0][HIGH_SETS-1:0][SYN_BITS-1:0] high_syndrome,
  input  logic [1:0][LRP_COUNT-1:0][REL_BITS-1:0] rel_7,
  input  logic [1:0][LRP_COUNT-1:0][SYN_BITS-1:0] column_7,
  input  logic [1:0][EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] group_vector,
  input  logic [1:0] parity_7,
  input  logic [1:0][DATA_BITS-1:0] hard_7,
  input  logic valid_7
);

  logic clk;
  logic clk_gold;
  logic clk_other;
  logic valid_gold;
  logic valid_other;

  proof_clock u_clock (
    .clk(clk)
  );

  // the array gate's terms for stage 8, the rest of its enable is free
  ICGx1_ASAP7_75t_R u_gate_gold (
    .CLK(clk),
    .ENA(enable_gold | valid_7 | valid_gold),
    .SE(1'b0),
    .GCLK(clk_gold)
  );

  ICGx1_ASAP7_75t_R u_gate_other (
    .CLK(clk),
    .ENA(enable_other | valid_7 | valid_other),
    .SE(1'b0),
    .GCLK(clk_other)
  );

  array_stage u_gold (
    .array_clk(clk_gold),
    .core_rst_n(rst_n),
    .low_syndrome(low_syndrome[0]),
    .high_syndrome(high_syndrome[0]),
    .rel_7(rel_7[0]),
    .column_7(column_7[0]),
    .group_vector(group_vector[0]),
    .parity_7(parity_7[0]),
    .hard_7(hard_7[0]),
    .valid_7(valid_7),
    .lrp_score(),
    .error_rel(),
    .error_syndrome(),
    .fail(),
    .column_8(),
    .parity_8(),
    .hard_8(),
    .valid_8(valid_gold)
  );

  array_stage u_other (
    .array_clk(clk_other),
    .core_rst_n(rst_n),
    .low_syndrome(low_syndrome[1]),
    .high_syndrome(high_syndrome[1]),
    .rel_7(rel_7[1]),
    .column_7(column_7[1]),
    .group_vector(group_vector[1]),
    .parity_7(parity_7[1]),
    .hard_7(hard_7[1]),
    .valid_7(valid_7),
    .lrp_score(),
    .error_rel(),
    .error_syndrome(),
    .fail(),
    .column_8(),
    .parity_8(),
    .hard_8(),
    .valid_8(valid_other)
  );

  always_comb begin
    assume (!valid_7 || low_syndrome[0] == low_syndrome[1]);
    assume (!valid_7 || high_syndrome[0] == high_syndrome[1]);
    assume (!valid_7 || rel_7[0] == rel_7[1]);
    assume (!valid_7 || column_7[0] == column_7[1]);
    assume (!valid_7 || group_vector[0] == group_vector[1]);
    assume (!valid_7 || parity_7[0] == parity_7[1]);
    assume (!valid_7 || hard_7[0] == hard_7[1]);
  end

  always_comb begin
    assert (valid_gold == valid_other);
    `KEPT(lrp_score);
    `KEPT(error_rel);
    `KEPT(error_syndrome);
    `KEPT(fail);
    `KEPT(column_8);
    `KEPT(parity_8);
    `KEPT(hard_8);
  end

endmodule
