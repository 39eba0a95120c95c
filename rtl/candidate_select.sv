module candidate_select
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TEST_PATTERNS-1:0][SCORE_BITS-1:0] lrp_score,
  input  logic [TEST_PATTERNS-1:0][REL_BITS-1:0] error_rel,
  input  logic [TEST_PATTERNS-1:0][SYN_BITS-1:0] error_syndrome,
  input  logic [TEST_PATTERNS-1:0] fail,
  input  logic [LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column,
  input  logic parity,
  input  logic [DATA_BITS-1:0] hard_data,
  input  logic in_valid,
  output candidate_t [FINALISTS-1:0] finalists,
  output logic [LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column_out,
  output logic parity_out,
  output logic [DATA_BITS-1:0] hard_data_out,
  output logic out_valid,
  output logic busy
);

  localparam int LEVELS = $clog2(TEST_PATTERNS);
  localparam int FIRST_LEVELS = 2;
  localparam int LAST_LEVEL = LEVELS - 1;

  logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_9;
  logic parity_9;
  logic [DATA_BITS-1:0] hard_9;
  logic valid_9;

  // the lower pattern is on the left and wins ties
  for (genvar depth = 0; depth <= LAST_LEVEL; depth++) begin : g_depth
    localparam int NODES = (TEST_PATTERNS + (1 << depth) - 1) >> depth;
    localparam int CHILDREN = (depth == 0) ? 0 : (TEST_PATTERNS + (1 << (depth - 1)) - 1) >> (depth - 1);

    candidate_t [NODES-1:0] node_in;
    candidate_t [NODES-1:0] node;

    for (genvar index = 0; index < NODES; index++) begin : g_node
      if (depth == 0) begin : g_leaf
        assign node_in[index].score = fail[index] ? SCORE_FAIL : lrp_score[index] + SCORE_BITS'(error_rel[index]);
        assign node_in[index].pattern = LRP_COUNT'(index);
        assign node_in[index].syndrome = error_syndrome[index];
      end else if (2 * index + 1 < CHILDREN) begin : g_pair
        candidate_t left;
        candidate_t right;

        assign left = g_depth[depth-1].node[2*index];
        assign right = g_depth[depth-1].node[2*index+1];
        assign node_in[index] = (right.score < left.score) ? right : left;
      end else begin : g_single
        assign node_in[index] = g_depth[depth-1].node[2*index];
      end

      // stage 9 ends after the first levels
      if (depth == FIRST_LEVELS) begin : g_register
        always_ff @(posedge clk) begin
          node[index] <= node_in[index];
        end
      end else begin : g_wire
        assign node[index] = node_in[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_9 <= lrp_column;
    parity_9 <= parity;
    hard_9 <= hard_data;
  end

  // stage 10: the last two candidates
  always_ff @(posedge clk) begin
    finalists <= g_depth[LAST_LEVEL].node;
    lrp_column_out <= column_9;
    parity_out <= parity_9;
    hard_data_out <= hard_9;
  end

  assign busy = valid_9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_9 <= in_valid;
      out_valid <= valid_9;
    end
  end

endmodule
