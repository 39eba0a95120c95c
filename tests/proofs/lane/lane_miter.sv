`define SAME(path) assert (u_gold.path == u_mutant.path)
`define KEPT(valid, path) assert (!u_gold.valid || u_gold.path == u_mutant.path)

module lane_miter
  import ifec_pkg::*;
(
  input  logic core_rst_n,
  input  logic [SCORE_BITS-1:0] cfg_score_limit,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  input  logic [SOFT_WIDTH-1:0] soft_data,
  input  logic soft_valid,
  input  logic soft_start
);

  logic core_clk;

  proof_clock u_clock (
    .clk(core_clk)
  );

  // the deinterleavers are left open: they see the same beats whenever the symbol gearboxes agree
  ifec_lane u_gold (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_score_limit(cfg_score_limit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .sym_data(),
    .sym_valid(),
    .stat_words(),
    .stat_bits(),
    .stat_uncorr()
  );

  ifec_lane_mutant u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_score_limit(cfg_score_limit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .sym_data(),
    .sym_valid(),
    .stat_words(),
    .stat_bits(),
    .stat_uncorr()
  );

  // stage registers agree whenever their valid is set, valids and event counts always
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_comb begin
      `SAME(g_slot[slot].valid_3);
      `KEPT(g_slot[slot].valid_3, g_slot[slot].syndrome_3);
      `KEPT(g_slot[slot].valid_3, g_slot[slot].parity_3);
      `KEPT(g_slot[slot].valid_3, g_slot[slot].counts_3);
      `KEPT(g_slot[slot].valid_3, g_slot[slot].vector_3);
      `KEPT(g_slot[slot].valid_3, g_slot[slot].hard_3);

      `SAME(g_slot[slot].u_lrp_sort.valid_4);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.mask);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.below_count_4);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.level_4);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.vector_4);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.syndrome_4);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.parity_4);
      `KEPT(g_slot[slot].u_lrp_sort.valid_4, g_slot[slot].u_lrp_sort.hard_4);

      `SAME(g_slot[slot].u_lrp_sort.valid_5);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.g_tree[0].g_depth[4].entries);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.g_tree[0].g_depth[4].count);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.g_tree[1].g_depth[4].entries);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.g_tree[1].g_depth[4].count);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.below_count_5);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.level_5);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.vector_5);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.syndrome_5);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.parity_5);
      `KEPT(g_slot[slot].u_lrp_sort.valid_5, g_slot[slot].u_lrp_sort.hard_5);

      `SAME(g_slot[slot].valid_6);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].below_list);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].below_count);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].level_list);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].level);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].vector_6);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].syndrome_6);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].parity_6);
      `KEPT(g_slot[slot].valid_6, g_slot[slot].hard_6);

      `SAME(g_slot[slot].valid_7);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].low_syndrome);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].high_syndrome);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].rel_7);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].column_7);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].group_vector);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].parity_7);
      `KEPT(g_slot[slot].valid_7, g_slot[slot].hard_7);

      `SAME(g_slot[slot].valid_8);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].lrp_score);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].error_rel);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].error_syndrome);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].fail);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].column_8);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].parity_8);
      `KEPT(g_slot[slot].valid_8, g_slot[slot].hard_8);

      `SAME(g_slot[slot].u_candidate_select.valid_9);
      `KEPT(g_slot[slot].u_candidate_select.valid_9, g_slot[slot].u_candidate_select.g_depth[2].node);
      `KEPT(g_slot[slot].u_candidate_select.valid_9, g_slot[slot].u_candidate_select.column_9);
      `KEPT(g_slot[slot].u_candidate_select.valid_9, g_slot[slot].u_candidate_select.parity_9);
      `KEPT(g_slot[slot].u_candidate_select.valid_9, g_slot[slot].u_candidate_select.hard_9);

      `SAME(g_slot[slot].valid_10);
      `KEPT(g_slot[slot].valid_10, g_slot[slot].finalists);
      `KEPT(g_slot[slot].valid_10, g_slot[slot].column_10);
      `KEPT(g_slot[slot].valid_10, g_slot[slot].parity_10);
      `KEPT(g_slot[slot].valid_10, g_slot[slot].hard_10);

      `SAME(decoded_valid[slot]);
      `KEPT(decoded_valid[slot], decoded[slot]);
      `SAME(corrected[slot]);
      `SAME(corrected_bits[slot]);
      `SAME(uncorrectable[slot]);
    end
  end

  // slot b carries the later word of a beat, so its stages are never valid without slot a's
  function automatic logic slot_b_behind(input logic [SLOTS-1:0] valid);
    return !valid[1] || valid[0];
  endfunction

  always_comb begin
    assert (slot_b_behind(u_gold.word_valid));
    assert (slot_b_behind({u_gold.g_slot[1].valid_3, u_gold.g_slot[0].valid_3}));
    assert (slot_b_behind({u_gold.g_slot[1].u_lrp_sort.valid_4, u_gold.g_slot[0].u_lrp_sort.valid_4}));
    assert (slot_b_behind({u_gold.g_slot[1].u_lrp_sort.valid_5, u_gold.g_slot[0].u_lrp_sort.valid_5}));
    assert (slot_b_behind({u_gold.g_slot[1].valid_6, u_gold.g_slot[0].valid_6}));
    assert (slot_b_behind({u_gold.g_slot[1].valid_7, u_gold.g_slot[0].valid_7}));
    assert (slot_b_behind({u_gold.g_slot[1].valid_8, u_gold.g_slot[0].valid_8}));
    assert (slot_b_behind({u_gold.g_slot[1].u_candidate_select.valid_9, u_gold.g_slot[0].u_candidate_select.valid_9}));
    assert (slot_b_behind({u_gold.g_slot[1].valid_10, u_gold.g_slot[0].valid_10}));
    assert (slot_b_behind(u_gold.decoded_valid));
  end

  // input registers and codeword gearbox
  always_comb begin
    `SAME(beat_data);
    `SAME(beat_valid);
    `SAME(beat_start);
    `SAME(score_limit);
    `SAME(u_cw_gearbox.phase);
    `SAME(u_cw_gearbox.aligned);
    `SAME(u_cw_gearbox.hold);
    `SAME(word);
    `SAME(word_valid);
  end

  // the symbol gearbox, the event counts and the outputs in every cycle
  always_comb begin
    `SAME(u_symbol_gearbox.held);
    `SAME(u_symbol_gearbox.buffer);
    `SAME(u_symbol_gearbox.beat);
    `SAME(u_symbol_gearbox.beat_valid);
    `SAME(stat_words);
    `SAME(stat_bits);
    `SAME(stat_uncorr);
    `SAME(scan_out);
  end

endmodule
