`include "gate_pair.svh"

module patterns_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [1:0] enable,
  input  logic [1:0][LRP_COUNT-2:0][REL_BITS+SYN_BITS-1:0] below_list,
  input  logic [1:0][LRP_COUNT-2:0] below_count,
  input  logic [1:0][LRP_COUNT-1:0][SYN_BITS-1:0] level_list,
  input  logic [1:0][REL_BITS-1:0] level,
  input  logic [1:0][VECTOR_BITS-1:0] rel_vector,
  input  logic [1:0][SYN_BITS-1:0] syndrome,
  input  logic [1:0] parity,
  input  logic [1:0][DATA_BITS-1:0] hard_data,
  input  logic in_valid
);

  logic [1:0] clk;
  logic [1:0] valid;

  // the array gate's terms for the patterns, the rest of its enable is free
  gate_pair u_gates (
    .enable(enable),
    .busy({2{in_valid}} | valid),
    .gated_clk(clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    chase_patterns u_module (
      .clk(clk[copy]),
      .rst_n(rst_n),
      .below_list(below_list[copy]),
      .below_count(below_count[copy]),
      .level_list(level_list[copy]),
      .level(level[copy]),
      .rel_vector(rel_vector[copy]),
      .syndrome(syndrome[copy]),
      .parity(parity[copy]),
      .hard_data(hard_data[copy]),
      .in_valid(in_valid),
      .low_syndrome(),
      .high_syndrome(),
      .lrp_rel(),
      .lrp_column(),
      .group_vector(),
      .parity_out(),
      .hard_data_out(),
      .out_valid(valid[copy])
    );
  end

  always_comb begin
    `TAKEN(in_valid, below_list);
    `TAKEN(in_valid, below_count);
    `TAKEN(in_valid, level_list);
    `TAKEN(in_valid, level);
    `TAKEN(in_valid, rel_vector);
    `TAKEN(in_valid, syndrome);
    `TAKEN(in_valid, parity);
    `TAKEN(in_valid, hard_data);
  end

  always_comb begin
    assert (valid[0] == valid[1]);
    `KEPT(out_valid, low_syndrome);
    `KEPT(out_valid, high_syndrome);
    `KEPT(out_valid, lrp_rel);
    `KEPT(out_valid, lrp_column);
    `KEPT(out_valid, group_vector);
    `KEPT(out_valid, parity_out);
    `KEPT(out_valid, hard_data_out);
  end

endmodule
