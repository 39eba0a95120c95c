module lrp_sort
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] level_counts,
  input  logic [VECTOR_BITS-1:0] rel_vector,
  input  logic [SYN_BITS-1:0] syndrome,
  input  logic parity,
  input  logic [DATA_BITS-1:0] hard_data,
  input  logic in_valid,
  output logic [LRP_COUNT-2:0][REL_BITS+SYN_BITS-1:0] below_list,
  output logic [LRP_COUNT-2:0] below_count,
  output logic [LRP_COUNT-1:0][SYN_BITS-1:0] level_list,
  output logic [REL_BITS-1:0] level,
  output logic [VECTOR_BITS-1:0] rel_vector_out,
  output logic [SYN_BITS-1:0] syndrome_out,
  output logic parity_out,
  output logic [DATA_BITS-1:0] hard_data_out,
  output logic out_valid,
  output logic busy
);

  localparam int REL_LEVELS = REL_THRESHOLDS + 1;
  localparam int TREE_LEVELS = $clog2(WORD_POSITIONS);
  localparam int SPLIT_LEVEL = 4;
  localparam int ENTRY_BITS = REL_BITS + SYN_BITS;
  localparam int TREES = 2;

  // stage 4: threshold level, positions below it and positions at it
  logic [REL_LEVELS-1:0] full;
  logic [REL_LEVELS-1:0] threshold;
  logic [LRP_COUNT-1:0] base;
  logic [REL_BITS-1:0] level_next;
  logic [TREES-1:0][WORD_POSITIONS-1:0] mask_next;
  logic [WORD_POSITIONS-1:0][REL_BITS-1:0] rel_at;

  logic [TREES-1:0][WORD_POSITIONS-1:0] mask;
  logic [LRP_COUNT-2:0] below_count_4;
  logic [REL_BITS-1:0] level_4;
  logic [VECTOR_BITS-1:0] vector_4;
  logic [SYN_BITS-1:0] syndrome_4;
  logic parity_4;
  logic [DATA_BITS-1:0] hard_4;
  logic valid_4;

  for (genvar rel_level = 0; rel_level < REL_LEVELS; rel_level++) begin : g_threshold
    if (rel_level == REL_LEVELS - 1) begin : g_top
      assign full[rel_level] = 1'b1;
    end else begin : g_count
      assign full[rel_level] = level_counts[rel_level][LRP_COUNT-1];
    end

    if (rel_level == 0) begin : g_first
      assign threshold[rel_level] = full[rel_level];
    end else begin : g_next
      assign threshold[rel_level] = full[rel_level] & ~full[rel_level-1];
    end
  end

  always_comb begin
    base = '0;
    level_next = '0;
    for (int rel_level = 1; rel_level < REL_LEVELS; rel_level++) begin
      base = base | (level_counts[rel_level-1] & {LRP_COUNT{threshold[rel_level]}});
      level_next = level_next | (REL_BITS'(rel_level) & {REL_BITS{threshold[rel_level]}});
    end
  end

  for (genvar position = 0; position < WORD_POSITIONS; position++) begin : g_mask
    assign rel_at[position] = rel_vector[REL_BITS*COLUMNS[position] +: REL_BITS];
    assign mask_next[0][position] = ~full[rel_at[position]];
    assign mask_next[1][position] = threshold[rel_at[position]];
  end

  always_ff @(posedge clk) begin
    mask <= mask_next;
    below_count_4 <= base[LRP_COUNT-2:0];
    level_4 <= level_next;
    vector_4 <= rel_vector;
    syndrome_4 <= syndrome;
    parity_4 <= parity;
    hard_4 <= hard_data;
  end

  // stages 5 and 6: each mask compacted into its first positions in stream order
  logic [LRP_COUNT-2:0] below_count_5;
  logic [REL_BITS-1:0] level_5;
  logic [VECTOR_BITS-1:0] vector_5;
  logic [SYN_BITS-1:0] syndrome_5;
  logic parity_5;
  logic [DATA_BITS-1:0] hard_5;
  logic valid_5;

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    // the tree of positions below the threshold never holds more than LRP_COUNT - 1
    localparam int LIST = (tree == 0) ? LRP_COUNT - 1 : LRP_COUNT;

    for (genvar depth = 0; depth <= TREE_LEVELS; depth++) begin : g_depth
      localparam int NODES = WORD_POSITIONS >> depth;

      logic [NODES-1:0][LIST-1:0][ENTRY_BITS-1:0] entries;
      logic [NODES-1:0][LIST-1:0] count;
      logic [NODES-1:0][LIST-1:0][ENTRY_BITS-1:0] entries_in;
      logic [NODES-1:0][LIST-1:0] count_in;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (depth == 0) begin : g_leaf
          logic [REL_BITS-1:0] leaf_rel;

          // positions at the threshold all have its level, so their list carries none
          if (tree == 0) begin : g_below
            assign leaf_rel = vector_4[REL_BITS*COLUMNS[node] +: REL_BITS];
          end else begin : g_level
            assign leaf_rel = '0;
          end

          for (genvar slot = 0; slot < LIST; slot++) begin : g_slot
            if (slot == 0) begin : g_first
              assign entries_in[node][slot] = {leaf_rel, COLUMNS[node]} & {ENTRY_BITS{mask[tree][node]}};
              assign count_in[node][slot] = mask[tree][node];
            end else begin : g_empty
              assign entries_in[node][slot] = '0;
              assign count_in[node][slot] = 1'b0;
            end
          end
        end else begin : g_merge
          logic [LIST:0] left_at_least;
          logic [LIST:0] right_at_least;

          assign left_at_least = {g_depth[depth-1].count[2*node], 1'b1};
          assign right_at_least = {g_depth[depth-1].count[2*node+1], 1'b1};

          // the right list starts where the left one ends
          for (genvar slot = 0; slot < LIST; slot++) begin : g_slot
            logic [slot+1:0][ENTRY_BITS-1:0] choice;

            assign choice[slot+1] = g_depth[depth-1].entries[2*node][slot] & {ENTRY_BITS{left_at_least[slot+1]}};

            for (genvar shift = 0; shift <= slot; shift++) begin : g_shift
              assign choice[shift] = g_depth[depth-1].entries[2*node+1][slot-shift] & {ENTRY_BITS{left_at_least[shift] & ~left_at_least[shift+1]}};
            end

            always_comb begin
              entries_in[node][slot] = '0;
              for (int option = 0; option <= slot + 1; option++) begin
                entries_in[node][slot] = entries_in[node][slot] | choice[option];
              end
            end
          end

          for (genvar total = 1; total <= LIST; total++) begin : g_total
            logic [total:0] split;

            for (genvar part = 0; part <= total; part++) begin : g_part
              assign split[part] = left_at_least[part] & right_at_least[total-part];
            end

            assign count_in[node][total-1] = |split;
          end
        end

        // stage 5 ends at the split level
        if (depth == SPLIT_LEVEL) begin : g_register
          always_ff @(posedge clk) begin
            entries[node] <= entries_in[node];
            count[node] <= count_in[node];
          end
        end else begin : g_wire
          assign entries[node] = entries_in[node];
          assign count[node] = count_in[node];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    below_count_5 <= below_count_4;
    level_5 <= level_4;
    vector_5 <= vector_4;
    syndrome_5 <= syndrome_4;
    parity_5 <= parity_4;
    hard_5 <= hard_4;
  end

  always_ff @(posedge clk) begin
    below_list <= g_tree[0].g_depth[TREE_LEVELS].entries[0];
    below_count <= below_count_5;
    for (int slot = 0; slot < LRP_COUNT; slot++) begin
      level_list[slot] <= g_tree[1].g_depth[TREE_LEVELS].entries[0][slot][SYN_BITS-1:0];
    end
    level <= level_5;
    rel_vector_out <= vector_5;
    syndrome_out <= syndrome_5;
    parity_out <= parity_5;
    hard_data_out <= hard_5;
  end

  assign busy = valid_4 | valid_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_4 <= in_valid;
      valid_5 <= valid_4;
      out_valid <= valid_5;
    end
  end

endmodule
