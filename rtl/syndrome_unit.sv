module syndrome_unit
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [WORD_BITS-1:0] word,
  input  logic word_valid,
  output logic [SYN_BITS-1:0] syndrome,
  output logic parity,
  output logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] level_counts,
  output logic [VECTOR_BITS-1:0] rel_vector,
  output logic [DATA_BITS-1:0] hard_data,
  output logic out_valid
);

  localparam int TREE_LEVELS = $clog2(WORD_POSITIONS);

  logic [WORD_POSITIONS-1:0] hard;
  logic [WORD_POSITIONS-1:0][REL_BITS-1:0] rel;
  logic [SYN_BITS-1:0] syndrome_next;
  logic [REL_THRESHOLDS-1:0][LRP_COUNT-1:0] counts_next;
  logic [VECTOR_BITS-1:0] vector_next;

  for (genvar position = 0; position < WORD_POSITIONS; position++) begin : g_position
    assign hard[position] = word[SOFT_BITS*position];
    assign rel[position] = word[SOFT_BITS*position+1 +: REL_BITS];
    assign vector_next[REL_BITS*COLUMNS[position] +: REL_BITS] = rel[position];
  end

  // syndrome and overall parity
  for (genvar bit_index = 0; bit_index < SYN_BITS; bit_index++) begin : g_syndrome
    assign syndrome_next[bit_index] = ^(hard & CHECK_MASKS[bit_index]);
  end

  // saturating count of positions at or below each reliability level
  for (genvar level = 0; level < REL_THRESHOLDS; level++) begin : g_level
    for (genvar depth = 0; depth <= TREE_LEVELS; depth++) begin : g_depth
      localparam int NODES = WORD_POSITIONS >> depth;

      logic [NODES-1:0][LRP_COUNT-1:0] count;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (depth == 0) begin : g_leaf
          assign count[node] = LRP_COUNT'(rel[node] <= REL_BITS'(level));
        end else begin : g_merge
          logic [LRP_COUNT:0] left;
          logic [LRP_COUNT:0] right;

          assign left = {g_depth[depth-1].count[2*node], 1'b1};
          assign right = {g_depth[depth-1].count[2*node+1], 1'b1};

          // thermometer sum: at least k when some split j, k - j holds on both sides
          for (genvar total = 1; total <= LRP_COUNT; total++) begin : g_total
            logic [total:0] split;

            for (genvar part = 0; part <= total; part++) begin : g_part
              assign split[part] = left[part] & right[total-part];
            end

            assign count[node][total-1] = |split;
          end
        end
      end
    end

    assign counts_next[level] = g_depth[TREE_LEVELS].count[0];
  end

  always_ff @(posedge clk) begin
    syndrome <= syndrome_next;
    parity <= ^hard;
    level_counts <= counts_next;
    rel_vector <= vector_next;
    hard_data <= hard[DATA_FIRST +: DATA_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

endmodule
