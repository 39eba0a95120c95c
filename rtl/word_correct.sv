module word_correct
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SCORE_BITS-1:0] score_limit,
  input  candidate_t [FINALISTS-1:0] finalists,
  input  logic [LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column,
  input  logic parity,
  input  logic [DATA_BITS-1:0] hard_data,
  input  logic in_valid,
  output logic [DATA_BITS-1:0] data,
  output logic out_valid,
  output logic corrected,
  output logic [FLIP_COUNT_BITS-1:0] corrected_bits,
  output logic uncorrectable
);

  candidate_t winner;
  logic error_flip;
  logic give_up;
  logic [DATA_BITS-1:0] flip;
  logic [FLIP_COUNT_BITS-1:0] flip_count;

  // last level of the least-score tree, the lower pattern wins ties
  assign winner = (finalists[1].score < finalists[0].score) ? finalists[1] : finalists[0];
  assign give_up = winner.score > score_limit;

  // odd parity after the pattern's flips leaves one more flip at the syndrome position
  assign error_flip = parity ^ (^winner.pattern);

  // positions are matched by their columns, position 127 carries no data
  for (genvar data_bit = 0; data_bit < DATA_BITS; data_bit++) begin : g_flip
    logic [LRP_COUNT:0] hit;

    assign hit[LRP_COUNT] = error_flip & (winner.syndrome == COLUMNS[DATA_FIRST+data_bit]);

    for (genvar index = 0; index < LRP_COUNT; index++) begin : g_lrp
      assign hit[index] = winner.pattern[index] & (lrp_column[index] == COLUMNS[DATA_FIRST+data_bit]);
    end

    assign flip[data_bit] = |hit;
  end

  always_comb begin
    flip_count = FLIP_COUNT_BITS'(error_flip);
    for (int index = 0; index < LRP_COUNT; index++) begin
      flip_count = flip_count + FLIP_COUNT_BITS'(winner.pattern[index]);
    end
  end

  always_ff @(posedge clk) begin
    data <= hard_data ^ (flip & {DATA_BITS{~give_up}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      corrected <= 1'b0;
      corrected_bits <= '0;
      uncorrectable <= 1'b0;
    end else begin
      out_valid <= in_valid;
      corrected <= in_valid & ~give_up & (flip_count != '0);
      corrected_bits <= (in_valid & ~give_up) ? flip_count : '0;
      uncorrectable <= in_valid & give_up;
    end
  end

endmodule
