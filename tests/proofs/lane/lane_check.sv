module lane_check
  import ifec_pkg::*;
#(
  parameter bit CUT = 0
) (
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

  ifec_lane_mutant u_lane (
    .*,
    .scan_out(),
    .sym_data(),
    .sym_valid(),
    .stat_words(),
    .stat_bits(),
    .stat_uncorr()
  );

  function automatic logic behind(input logic [SLOTS-1:0] valid);
    return !valid[1] || valid[0];
  endfunction

  // With CUT the pipeline modules are cut out and their valid and busy outputs are free. Each gate must
  // then open while the valid terms of every module it clocks are set, as the gate pieces assume.
  if (CUT) begin : g_terms
    logic [SLOTS-1:0] array_open;
    logic slot_open;

    assign slot_open = u_lane.g_slot[1].g_gated.u_slot_gate.u_icg.ENA
                       | u_lane.g_slot[1].g_gated.u_slot_gate.u_icg.SE;

    // chase patterns and stage 8
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign array_open[slot] = u_lane.g_slot[slot].u_array_gate.u_icg.ENA
                                | u_lane.g_slot[slot].u_array_gate.u_icg.SE;

      always_comb begin
        assert (!(u_lane.g_slot[slot].valid_6 | u_lane.g_slot[slot].valid_7) || array_open[slot]);
        assert (!(u_lane.g_slot[slot].valid_7 | u_lane.g_slot[slot].valid_8) || array_open[slot]);
      end
    end

    // slot b's syndrome unit, sort, selector and word correction; slot a runs on the core clock
    always_comb begin
      assert (!(u_lane.word_valid[1] | u_lane.g_slot[1].valid_3) || slot_open);
      assert (!(u_lane.g_slot[1].valid_3 | u_lane.g_slot[1].sort_busy | u_lane.g_slot[1].valid_6) || slot_open);
      assert (!(u_lane.g_slot[1].valid_8 | u_lane.g_slot[1].select_busy | u_lane.g_slot[1].valid_10) || slot_open);
      assert (!(u_lane.g_slot[1].valid_10 | u_lane.decoded_valid[1]) || slot_open);
    end
  end else begin : g_order
    // slot b carries the later word of a beat, so its stages are never valid without slot a's
    always_comb begin
      assert (behind(u_lane.word_valid));
      assert (behind({u_lane.g_slot[1].valid_3, u_lane.g_slot[0].valid_3}));
      assert (behind({u_lane.g_slot[1].u_lrp_sort.valid_4, u_lane.g_slot[0].u_lrp_sort.valid_4}));
      assert (behind({u_lane.g_slot[1].u_lrp_sort.valid_5, u_lane.g_slot[0].u_lrp_sort.valid_5}));
      assert (behind({u_lane.g_slot[1].valid_6, u_lane.g_slot[0].valid_6}));
      assert (behind({u_lane.g_slot[1].valid_7, u_lane.g_slot[0].valid_7}));
      assert (behind({u_lane.g_slot[1].valid_8, u_lane.g_slot[0].valid_8}));
      assert (behind({u_lane.g_slot[1].u_candidate_select.valid_9, u_lane.g_slot[0].u_candidate_select.valid_9}));
      assert (behind({u_lane.g_slot[1].valid_10, u_lane.g_slot[0].valid_10}));
      assert (behind(u_lane.decoded_valid));
    end
  end

endmodule
