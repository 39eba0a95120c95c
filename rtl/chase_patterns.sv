module chase_patterns
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LRP_COUNT-2:0][REL_BITS+SYN_BITS-1:0] below_list,
  input  logic [LRP_COUNT-2:0] below_count,
  input  logic [LRP_COUNT-1:0][SYN_BITS-1:0] level_list,
  input  logic [REL_BITS-1:0] level,
  input  logic [VECTOR_BITS-1:0] rel_vector,
  input  logic [SYN_BITS-1:0] syndrome,
  input  logic parity,
  input  logic [DATA_BITS-1:0] hard_data,
  input  logic in_valid,
  output logic [LOW_SETS-1:0][SYN_BITS-1:0] low_syndrome,
  output logic [HIGH_SETS-1:0][SYN_BITS-1:0] high_syndrome,
  output logic [LRP_COUNT-1:0][REL_BITS-1:0] lrp_rel,
  output logic [LRP_COUNT-1:0][SYN_BITS-1:0] lrp_column,
  output logic [EVALUATOR_GROUPS-1:0][VECTOR_BITS-1:0] group_vector,
  output logic parity_out,
  output logic [DATA_BITS-1:0] hard_data_out,
  output logic out_valid
);

  localparam int BELOW = LRP_COUNT - 1;

  logic [BELOW+1:0] below_at_least;
  logic [BELOW-1:0][REL_BITS-1:0] below_rel;
  logic [BELOW-1:0][SYN_BITS-1:0] below_column;
  logic [BELOW-1:0][BELOW-1:0] ahead;
  logic [BELOW-1:0][BELOW:0] rank_at_least;
  logic [LRP_COUNT-1:0][REL_BITS-1:0] rel_sorted;
  logic [LRP_COUNT-1:0][SYN_BITS-1:0] column_sorted;

  assign below_at_least = {1'b0, below_count, 1'b1};

  // stable order of the positions below the threshold by reliability
  for (genvar entry = 0; entry < BELOW; entry++) begin : g_entry
    assign below_rel[entry] = below_list[entry][SYN_BITS +: REL_BITS];
    assign below_column[entry] = below_list[entry][SYN_BITS-1:0];

    for (genvar other = 0; other < BELOW; other++) begin : g_other
      if (other < entry) begin : g_earlier
        assign ahead[entry][other] = below_count[other] & (below_rel[other] <= below_rel[entry]);
      end else if (other > entry) begin : g_later
        assign ahead[entry][other] = below_count[other] & (below_rel[other] < below_rel[entry]);
      end else begin : g_self
        assign ahead[entry][other] = 1'b0;
      end
    end

    // rank in thermometer code, from the count of entries ahead
    logic [LRP_COUNT-1:0] ahead_count;

    always_comb begin
      ahead_count = '0;
      for (int other = 0; other < BELOW; other++) begin
        ahead_count = ahead_count + LRP_COUNT'(ahead[entry][other]);
      end
    end

    assign rank_at_least[entry][0] = 1'b1;

    for (genvar total = 1; total <= BELOW; total++) begin : g_rank
      assign rank_at_least[entry][total] = (ahead_count >= LRP_COUNT'(total));
    end
  end

  // sorted entries below the threshold, then the first positions at it
  always_comb begin
    for (int slot = 0; slot < LRP_COUNT; slot++) begin
      rel_sorted[slot] = '0;
      column_sorted[slot] = '0;
      for (int entry = 0; entry < BELOW; entry++) begin
        if (slot < BELOW) begin
          if (below_count[entry] & rank_at_least[entry][slot] & ~rank_at_least[entry][slot+1]) begin
            rel_sorted[slot] = rel_sorted[slot] | below_rel[entry];
            column_sorted[slot] = column_sorted[slot] | below_column[entry];
          end
        end
      end
      for (int taken = 0; taken <= BELOW; taken++) begin
        if (taken <= slot) begin
          if (below_at_least[taken] & ~below_at_least[taken+1]) begin
            rel_sorted[slot] = rel_sorted[slot] | level;
            column_sorted[slot] = column_sorted[slot] | level_list[slot-taken];
          end
        end
      end
    end
  end

  // syndromes of the low and high halves of every pattern
  for (genvar set = 0; set < LOW_SETS; set++) begin : g_low
    logic [SYN_BITS-1:0] value;

    always_comb begin
      value = syndrome;
      for (int index = 0; index < LOW_BITS; index++) begin
        if (((set >> index) & 1) == 1) begin
          value = value ^ column_sorted[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      low_syndrome[set] <= value;
    end
  end

  for (genvar set = 0; set < HIGH_SETS; set++) begin : g_high
    logic [SYN_BITS-1:0] value;

    always_comb begin
      value = '0;
      for (int index = 0; index < HIGH_BITS; index++) begin
        if (((set >> index) & 1) == 1) begin
          value = value ^ column_sorted[LOW_BITS+index];
        end
      end
    end

    always_ff @(posedge clk) begin
      high_syndrome[set] <= value;
    end
  end

  // one copy of the reliability vector for each group of evaluators
  always_ff @(posedge clk) begin
    for (int group = 0; group < EVALUATOR_GROUPS; group++) begin
      group_vector[group] <= rel_vector;
    end
  end

  always_ff @(posedge clk) begin
    lrp_rel <= rel_sorted;
    lrp_column <= column_sorted;
    parity_out <= parity;
    hard_data_out <= hard_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
