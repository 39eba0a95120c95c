`define KEPT(valid, path) assert (!u_gold.valid || u_gold.path == u_other.path)

module sort_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic enable_gold,
  input  logic enable_other,
  input  logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] counts_gold,
  input  logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] counts_other,
  input  logic [VECTOR_BITS-1:0] vector_gold,
  input  logic [VECTOR_BITS-1:0] vector_other,
  input  logic [SYN_BITS-1:0] syndrome_gold,
  input  logic [SYN_BITS-1:0] syndrome_other,
  input  logic parity_gold,
  input  logic parity_other,
  input  logic [DATA_BITS-1:0] hard_gold,
  input  logic [DATA_BITS-1:0] hard_other,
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

  // the slot gate's terms for the sort, as the lane has them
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

  lrp_sort u_gold (
    .clk(clk_gold),
    .rst_n(rst_n),
    .level_counts(counts_gold),
    .rel_vector(vector_gold),
    .syndrome(syndrome_gold),
    .parity(parity_gold),
    .hard_data(hard_gold),
    .in_valid(in_valid),
    .below_list(),
    .below_count(),
    .level_list(),
    .level(),
    .rel_vector_out(),
    .syndrome_out(),
    .parity_out(),
    .hard_data_out(),
    .out_valid(valid_gold),
    .busy(busy_gold)
  );

  lrp_sort u_other (
    .clk(clk_other),
    .rst_n(rst_n),
    .level_counts(counts_other),
    .rel_vector(vector_other),
    .syndrome(syndrome_other),
    .parity(parity_other),
    .hard_data(hard_other),
    .in_valid(in_valid),
    .below_list(),
    .below_count(),
    .level_list(),
    .level(),
    .rel_vector_out(),
    .syndrome_out(),
    .parity_out(),
    .hard_data_out(),
    .out_valid(valid_other),
    .busy(busy_other)
  );

  always_comb begin
    assume (!in_valid || counts_gold == counts_other);
    assume (!in_valid || vector_gold == vector_other);
    assume (!in_valid || syndrome_gold == syndrome_other);
    assume (!in_valid || parity_gold == parity_other);
    assume (!in_valid || hard_gold == hard_other);
  end

  // stage registers agree whenever their valid is set
  always_comb begin
    assert (u_gold.valid_4 == u_other.valid_4);
    `KEPT(valid_4, mask);
    `KEPT(valid_4, below_count_4);
    `KEPT(valid_4, level_4);
    `KEPT(valid_4, vector_4);
    `KEPT(valid_4, syndrome_4);
    `KEPT(valid_4, parity_4);
    `KEPT(valid_4, hard_4);

    assert (u_gold.valid_5 == u_other.valid_5);
    `KEPT(valid_5, g_tree[0].g_depth[4].entries);
    `KEPT(valid_5, g_tree[0].g_depth[4].count);
    `KEPT(valid_5, g_tree[1].g_depth[4].entries);
    `KEPT(valid_5, g_tree[1].g_depth[4].count);
    `KEPT(valid_5, below_count_5);
    `KEPT(valid_5, level_5);
    `KEPT(valid_5, vector_5);
    `KEPT(valid_5, syndrome_5);
    `KEPT(valid_5, parity_5);
    `KEPT(valid_5, hard_5);

    assert (valid_gold == valid_other);
    `KEPT(out_valid, below_list);
    `KEPT(out_valid, below_count);
    `KEPT(out_valid, level_list);
    `KEPT(out_valid, level);
    `KEPT(out_valid, rel_vector_out);
    `KEPT(out_valid, syndrome_out);
    `KEPT(out_valid, parity_out);
    `KEPT(out_valid, hard_data_out);
  end

endmodule
