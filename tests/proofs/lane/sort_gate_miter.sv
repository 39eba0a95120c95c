`include "gate_pair.svh"

module sort_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [1:0] enable,
  input  logic [1:0][REL_THRESHOLDS-1:0][LRP_COUNT-1:0] counts,
  input  logic [1:0][VECTOR_BITS-1:0] vector,
  input  logic [1:0][SYN_BITS-1:0] syndrome,
  input  logic [1:0] parity,
  input  logic [1:0][DATA_BITS-1:0] hard,
  input  logic in_valid
);

  logic [1:0] clk;
  logic [1:0] valid;
  logic [1:0] busy;

  // the slot gate's terms for the sort, as the lane has them
  gate_pair u_gates (
    .enable(enable),
    .busy({2{in_valid}} | busy | valid),
    .gated_clk(clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lrp_sort u_module (
      .clk(clk[copy]),
      .rst_n(rst_n),
      .level_counts(counts[copy]),
      .rel_vector(vector[copy]),
      .syndrome(syndrome[copy]),
      .parity(parity[copy]),
      .hard_data(hard[copy]),
      .in_valid(in_valid),
      .below_list(),
      .below_count(),
      .level_list(),
      .level(),
      .rel_vector_out(),
      .syndrome_out(),
      .parity_out(),
      .hard_data_out(),
      .out_valid(valid[copy]),
      .busy(busy[copy])
    );
  end

  always_comb begin
    `TAKEN(in_valid, counts);
    `TAKEN(in_valid, vector);
    `TAKEN(in_valid, syndrome);
    `TAKEN(in_valid, parity);
    `TAKEN(in_valid, hard);
  end

  // stage registers agree whenever their valid is set
  always_comb begin
    `SAME(valid_4);
    `KEPT(valid_4, mask);
    `KEPT(valid_4, below_count_4);
    `KEPT(valid_4, level_4);
    `KEPT(valid_4, vector_4);
    `KEPT(valid_4, syndrome_4);
    `KEPT(valid_4, parity_4);
    `KEPT(valid_4, hard_4);

    `SAME(valid_5);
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

    assert (valid[0] == valid[1]);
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
