module sort_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic slot_enable,
  input  logic array_enable,
  input  logic [WORD_BITS-1:0] word,
  input  logic word_valid
);

  logic clk;
  logic slot_clk;
  logic array_clk;

  proof_clock u_clock (
    .clk(clk)
  );

  // any gating of the slot and the array, the lane's among them
  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .gated_clk(slot_clk)
  );

  clock_gate u_array_gate (
    .clk(clk),
    .enable(array_enable),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .gated_clk(array_clk)
  );

  logic [SYN_BITS-1:0] syndrome_3;
  logic parity_3;
  logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] counts_3;
  logic [VECTOR_BITS-1:0] vector_3;
  logic [DATA_BITS-1:0] hard_3;
  logic valid_3;

  syndrome_unit u_syndrome_unit (
    .clk(slot_clk),
    .rst_n(rst_n),
    .word(word),
    .word_valid(word_valid),
    .syndrome(syndrome_3),
    .parity(parity_3),
    .level_counts(counts_3),
    .rel_vector(vector_3),
    .hard_data(hard_3),
    .out_valid(valid_3)
  );

  logic [LRP_COUNT-2:0][REL_BITS+SYN_BITS-1:0] below_list;
  logic [LRP_COUNT-2:0] below_count;
  logic [LRP_COUNT-1:0][SYN_BITS-1:0] level_list;
  logic [REL_BITS-1:0] level;
  logic [VECTOR_BITS-1:0] vector_6;
  logic [SYN_BITS-1:0] syndrome_6;
  logic parity_6;
  logic [DATA_BITS-1:0] hard_6;
  logic valid_6;
  logic sort_busy;

  lrp_sort u_lrp_sort (
    .clk(slot_clk),
    .rst_n(rst_n),
    .level_counts(counts_3),
    .rel_vector(vector_3),
    .syndrome(syndrome_3),
    .parity(parity_3),
    .hard_data(hard_3),
    .in_valid(valid_3),
    .below_list(below_list),
    .below_count(below_count),
    .level_list(level_list),
    .level(level),
    .rel_vector_out(vector_6),
    .syndrome_out(syndrome_6),
    .parity_out(parity_6),
    .hard_data_out(hard_6),
    .out_valid(valid_6),
    .busy(sort_busy)
  );

  logic [LOW_SETS-1:0][SYN_BITS-1:0] low_gold;
  logic [HIGH_SETS-1:0][SYN_BITS-1:0] high_gold;
  logic [LRP_COUNT-1:0][REL_BITS-1:0] rel_gold;
  logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_gold;
  logic [EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] vector_gold;
  logic parity_gold;
  logic [DATA_BITS-1:0] hard_gold;
  logic valid_gold;

  chase_patterns u_gold (
    .clk(array_clk),
    .rst_n(rst_n),
    .below_list(below_list),
    .below_count(below_count),
    .level_list(level_list),
    .level(level),
    .rel_vector(vector_6),
    .syndrome(syndrome_6),
    .parity(parity_6),
    .hard_data(hard_6),
    .in_valid(valid_6),
    .low_syndrome(low_gold),
    .high_syndrome(high_gold),
    .lrp_rel(rel_gold),
    .lrp_column(column_gold),
    .group_vector(vector_gold),
    .parity_out(parity_gold),
    .hard_data_out(hard_gold),
    .out_valid(valid_gold)
  );

  logic [LOW_SETS-1:0][SYN_BITS-1:0] low_mutant;
  logic [HIGH_SETS-1:0][SYN_BITS-1:0] high_mutant;
  logic [LRP_COUNT-1:0][REL_BITS-1:0] rel_mutant;
  logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_mutant;
  logic [EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] vector_mutant;
  logic parity_mutant;
  logic [DATA_BITS-1:0] hard_mutant;
  logic valid_mutant;

  chase_patterns_mutant u_mutant (
    .clk(array_clk),
    .rst_n(rst_n),
    .below_list(below_list),
    .below_count(below_count),
    .level_list(level_list),
    .level(level),
    .rel_vector(vector_6),
    .syndrome(syndrome_6),
    .parity(parity_6),
    .hard_data(hard_6),
    .in_valid(valid_6),
    .low_syndrome(low_mutant),
    .high_syndrome(high_mutant),
    .lrp_rel(rel_mutant),
    .lrp_column(column_mutant),
    .group_vector(vector_mutant),
    .parity_out(parity_mutant),
    .hard_data_out(hard_mutant),
    .out_valid(valid_mutant)
  );

  // counts are thermometer codes at every register on the way to the patterns
  function automatic logic thermometer(input logic [LRP_COUNT-1:0] count);
    return ((count + 1'b1) & count) == '0;
  endfunction

  always_comb begin
    for (int threshold = 0; threshold < REL_THRESHOLDS; threshold++) begin
      assert (thermometer(counts_3[threshold]));
    end
    assert (thermometer(LRP_COUNT'(u_lrp_sort.below_count_4)));
    assert (thermometer(LRP_COUNT'(u_lrp_sort.below_count_5)));
    assert (thermometer(LRP_COUNT'(below_count)));
  end

  // every output in every cycle, valid or not
  always_comb begin
    assert (low_gold == low_mutant);
    assert (high_gold == high_mutant);
    assert (rel_gold == rel_mutant);
    assert (column_gold == column_mutant);
    assert (vector_gold == vector_mutant);
    assert (parity_gold == parity_mutant);
    assert (hard_gold == hard_mutant);
    assert (valid_gold == valid_mutant);
  end

endmodule
