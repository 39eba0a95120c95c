module chase_evaluator
  import ifec_pkg::*;
#(
  parameter int PATTERN = 0
) (
  input  logic clk,
  input  logic [VECTOR_BITS-1:0] rel_vector,
  input  logic [SYN_BITS-1:0] low_syndrome,
  input  logic [SYN_BITS-1:0] high_syndrome,
  input  logic [LRP_COUNT-1:0][REL_BITS-1:0] lrp_rel,
  input  logic parity,
  output logic [SCORE_BITS-1:0] lrp_score,
  output logic [REL_BITS-1:0] error_rel,
  output logic [SYN_BITS-1:0] error_syndrome,
  output logic fail
);

  localparam logic [LRP_COUNT-1:0] FLIPS = LRP_COUNT'(PATTERN);

  logic [SYN_BITS-1:0] syndrome_next;
  logic flip_next;
  logic [REL_BITS-1:0] rel_next;
  logic [SCORE_BITS-1:0] score_next;

  assign syndrome_next = low_syndrome ^ high_syndrome;
  assign flip_next = parity ^ (^FLIPS);

  // the vector is indexed by syndrome, so the lookup needs no position decoder
  assign rel_next = rel_vector[REL_BITS*syndrome_next +: REL_BITS] & {REL_BITS{flip_next}};

  always_comb begin
    score_next = '0;
    for (int index = 0; index < LRP_COUNT; index++) begin
      if (FLIPS[index]) begin
        score_next = score_next + SCORE_BITS'(lrp_rel[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lrp_score <= score_next;
    error_rel <= rel_next;
    error_syndrome <= syndrome_next;
    fail <= ~flip_next & (syndrome_next != '0);
  end

endmodule
