`define KEPT(valid, path) assert (!u_gold.valid || u_gold.path == u_other.path)

module patterns_gate_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic enable_gold,
  input  logic enable_other,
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

  logic clk;
  logic clk_gold;
  logic clk_other;
  logic valid_gold;
  logic valid_other;

  proof_clock u_clock (
    .clk(clk)
  );

  // the array gate's terms for the patterns, the rest of its enable is free
  ICGx1_ASAP7_75t_R u_gate_gold (
    .CLK(clk),
    .ENA(enable_gold | in_valid | valid_gold),
    .SE(1'b0),
    .GCLK(clk_gold)
  );

  ICGx1_ASAP7_75t_R u_gate_other (
    .CLK(clk),
    .ENA(enable_other | in_valid | valid_other),
    .SE(1'b0),
    .GCLK(clk_other)
  );

  chase_patterns u_gold (
    .clk(clk_gold),
    .rst_n(rst_n),
    .below_list(below_list[0]),
    .below_count(below_count[0]),
    .level_list(level_list[0]),
    .level(level[0]),
    .rel_vector(rel_vector[0]),
    .syndrome(syndrome[0]),
    .parity(parity[0]),
    .hard_data(hard_data[0]),
    .in_valid(in_valid),
    .low_syndrome(),
    .high_syndrome(),
    .lrp_rel(),
    .lrp_column(),
    .group_vector(),
    .parity_out(),
    .hard_data_out(),
    .out_valid(valid_gold)
  );

  chase_patterns u_other (
    .clk(clk_other),
    .rst_n(rst_n),
    .below_list(below_list[1]),
    .below_count(below_count[1]),
    .level_list(level_list[1]),
    .level(level[1]),
    .rel_vector(rel_vector[1]),
    .syndrome(syndrome[1]),
    .parity(parity[1]),
    .hard_data(hard_data[1]),
    .in_valid(in_valid),
    .low_syndrome(),
    .high_syndrome(),
    .lrp_rel(),
    .lrp_column(),
    .group_vector(),
    .parity_out(),
    .hard_data_out(),
    .out_valid(valid_other)
  );

  always_comb begin
    assume (!in_valid || below_list[0] == below_list[1]);
    assume (!in_valid || below_count[0] == below_count[1]);
    assume (!in_valid || level_list[0] == level_list[1]);
    assume (!in_valid || level[0] == level[1]);
    assume (!in_valid || rel_vector[0] == rel_vector[1]);
    assume (!in_valid || syndrome[0] == syndrome[1]);
    assume (!in_valid || parity[0] == parity[1]);
    assume (!in_valid || hard_data[0] == hard_data[1]);
  end

  always_comb begin
    assert (valid_gold == valid_other);
    `KEPT(out_valid, low_syndrome);
    `KEPT(out_valid, high_syndrome);
    `KEPT(out_valid, lrp_rel);
    `KEPT(out_valid, lrp_column);
    `KEPT(out_valid, group_vector);
    `KEPT(out_valid, parity_out);
    `KEPT(out_valid, hard_data_out);
  end

endmodule
