module ifec_lane
  import ifec_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [SCORE_BITS-1:0] cfg_score_limit,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic [SOFT_WIDTH-1:0] soft_data,
  input  logic soft_valid,
  input  logic soft_start,
  output logic [SYM_WIDTH-1:0] sym_data,
  output logic sym_valid,
  output logic [1:0] stat_words,
  output logic [3:0] stat_bits,
  output logic [1:0] stat_uncorr
);

  // chains are stitched after placement
  assign scan_out = '0;

  // stage 1: input registers
  logic [SOFT_WIDTH-1:0] beat_data;
  logic beat_valid;
  logic beat_start;
  logic [SCORE_BITS-1:0] score_limit;

  always_ff @(posedge core_clk) begin
    beat_data <= soft_data;
    beat_start <= soft_start;
    score_limit <= cfg_score_limit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= soft_valid;
    end
  end

  // stage 2: codeword gearbox
  logic [SLOTS-1:0][WORD_BITS-1:0] word;
  logic [SLOTS-1:0] word_valid;

  cw_gearbox u_cw_gearbox (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .word_a(word[0]),
    .valid_a(word_valid[0]),
    .word_b(word[1]),
    .valid_b(word_valid[1])
  );

  // stages 3 to 11: one decoding slot per word of a beat
  logic [SLOTS-1:0][DATA_BITS-1:0] decoded;
  logic [SLOTS-1:0] decoded_valid;
  logic [SLOTS-1:0] corrected;
  logic [SLOTS-1:0][FLIP_COUNT_BITS-1:0] corrected_bits;
  logic [SLOTS-1:0] uncorrectable;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic array_clk;
    logic sort_busy;
    logic select_busy;

    logic [SYN_BITS-1:0] syndrome_3;
    logic parity_3;
    logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] counts_3;
    logic [VECTOR_BITS-1:0] vector_3;
    logic [DATA_BITS-1:0] hard_3;
    logic valid_3;

    logic [LRP_COUNT-2:0][REL_BITS+SYN_BITS-1:0] below_list;
    logic [LRP_COUNT-2:0] below_count;
    logic [LRP_COUNT-1:0][SYN_BITS-1:0] level_list;
    logic [REL_BITS-1:0] level;
    logic [VECTOR_BITS-1:0] vector_6;
    logic [SYN_BITS-1:0] syndrome_6;
    logic parity_6;
    logic [DATA_BITS-1:0] hard_6;
    logic valid_6;

    logic [LOW_SETS-1:0][SYN_BITS-1:0] low_syndrome;
    logic [HIGH_SETS-1:0][SYN_BITS-1:0] high_syndrome;
    logic [LRP_COUNT-1:0][REL_BITS-1:0] rel_7;
    logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_7;
    logic [EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] group_vector;
    logic parity_7;
    logic [DATA_BITS-1:0] hard_7;
    logic valid_7;

    logic [TEST_PATTERNS-1:0][SCORE_BITS-1:0] lrp_score;
    logic [TEST_PATTERNS-1:0][REL_BITS-1:0] error_rel;
    logic [TEST_PATTERNS-1:0][SYN_BITS-1:0] error_syndrome;
    logic [TEST_PATTERNS-1:0] fail;
    logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_8;
    logic parity_8;
    logic [DATA_BITS-1:0] hard_8;
    logic valid_8;

    candidate_t [FINALISTS-1:0] finalists;
    logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_10;
    logic parity_10;
    logic [DATA_BITS-1:0] hard_10;
    logic valid_10;

    // slot a runs every beat, slot b one beat in four
    if (slot == 0) begin : g_free
      assign slot_clk = core_clk;
    end else begin : g_gated
      logic slot_busy;

      assign slot_busy = word_valid[slot] | valid_3 | sort_busy | valid_6 | valid_7 | valid_8 | select_busy | valid_10 | decoded_valid[slot];

      clock_gate u_slot_gate (
        .clk(core_clk),
        .enable(slot_busy),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );
    end

    clock_gate u_array_gate (
      .clk(core_clk),
      .enable(valid_6 | valid_7 | valid_8),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .gated_clk(array_clk)
    );

    syndrome_unit u_syndrome_unit (
      .clk(slot_clk),
      .rst_n(core_rst_n),
      .word(word[slot]),
      .word_valid(word_valid[slot]),
      .syndrome(syndrome_3),
      .parity(parity_3),
      .level_counts(counts_3),
      .rel_vector(vector_3),
      .hard_data(hard_3),
      .out_valid(valid_3)
    );

    lrp_sort u_lrp_sort (
      .clk(slot_clk),
      .rst_n(core_rst_n),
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

    chase_patterns u_chase_patterns (
      .clk(array_clk),
      .rst_n(core_rst_n),
      .below_list(below_list),
      .below_count(below_count),
      .level_list(level_list),
      .level(level),
      .rel_vector(vector_6),
      .syndrome(syndrome_6),
      .parity(parity_6),
      .hard_data(hard_6),
      .in_valid(valid_6),
      .low_syndrome(low_syndrome),
      .high_syndrome(high_syndrome),
      .lrp_rel(rel_7),
      .lrp_column(column_7),
      .group_vector(group_vector),
      .parity_out(parity_7),
      .hard_data_out(hard_7),
      .out_valid(valid_7)
    );

    // stage 8: evaluator array, the word carried alongside it
    for (genvar pattern = 0; pattern < TEST_PATTERNS; pattern++) begin : g_evaluator
      chase_evaluator #(
        .PATTERN(pattern)
      ) u_chase_evaluator (
        .clk(array_clk),
        .rel_vector(group_vector[pattern/GROUP_EVALUATORS]),
        .low_syndrome(low_syndrome[pattern%LOW_SETS]),
        .high_syndrome(high_syndrome[pattern/LOW_SETS]),
        .lrp_rel(rel_7),
        .parity(parity_7),
        .lrp_score(lrp_score[pattern]),
        .error_rel(error_rel[pattern]),
        .error_syndrome(error_syndrome[pattern]),
        .fail(fail[pattern])
      );
    end

    always_ff @(posedge array_clk) begin
      column_8 <= column_7;
      parity_8 <= parity_7;
      hard_8 <= hard_7;
    end

    always_ff @(posedge array_clk) begin
      if (!core_rst_n) begin
        valid_8 <= 1'b0;
      end else begin
        valid_8 <= valid_7;
      end
    end

    candidate_select u_candidate_select (
      .clk(slot_clk),
      .rst_n(core_rst_n),
      .lrp_score(lrp_score),
      .error_rel(error_rel),
      .error_syndrome(error_syndrome),
      .fail(fail),
      .lrp_column(column_8),
      .parity(parity_8),
      .hard_data(hard_8),
      .in_valid(valid_8),
      .finalists(finalists),
      .lrp_column_out(column_10),
      .parity_out(parity_10),
      .hard_data_out(hard_10),
      .out_valid(valid_10),
      .busy(select_busy)
    );

    word_correct u_word_correct (
      .clk(slot_clk),
      .rst_n(core_rst_n),
      .score_limit(score_limit),
      .finalists(finalists),
      .lrp_column(column_10),
      .parity(parity_10),
      .hard_data(hard_10),
      .in_valid(valid_10),
      .data(decoded[slot]),
      .out_valid(decoded_valid[slot]),
      .corrected(corrected[slot]),
      .corrected_bits(corrected_bits[slot]),
      .uncorrectable(uncorrectable[slot])
    );
  end

  // event counts of the words that left correction
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_words <= '0;
      stat_bits <= '0;
      stat_uncorr <= '0;
    end else begin
      stat_words <= 2'(corrected[0]) + 2'(corrected[1]);
      stat_bits <= 4'(corrected_bits[0]) + 4'(corrected_bits[1]);
      stat_uncorr <= 2'(uncorrectable[0]) + 2'(uncorrectable[1]);
    end
  end

  // stage 12: symbol gearbox
  logic [SYM_WIDTH-1:0] symbol_beat;
  logic symbol_beat_valid;

  symbol_gearbox u_symbol_gearbox (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .data_a(decoded[0]),
    .valid_a(decoded_valid[0]),
    .data_b(decoded[1]),
    .valid_b(decoded_valid[1]),
    .beat(symbol_beat),
    .beat_valid(symbol_beat_valid)
  );

  // stage 13: deinterleaver and output register
  conv_deinterleaver u_conv_deinterleaver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .beat(symbol_beat),
    .beat_valid(symbol_beat_valid),
    .sym_data(sym_data),
    .sym_valid(sym_valid)
  );

endmodule
