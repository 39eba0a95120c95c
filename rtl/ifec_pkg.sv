package ifec_pkg;

  // sizing
  localparam int TEST_PATTERNS = 32;
  localparam int LRP_COUNT = $clog2(TEST_PATTERNS);

  // code
  localparam int WORD_POSITIONS = 128;
  localparam int SYN_BITS = 7;
  localparam int REL_BITS = 3;
  localparam int SOFT_BITS = 1 + REL_BITS;
  localparam int POS_BITS = 7;
  localparam int SCORE_BITS = 6;
  localparam logic [SYN_BITS-1:0] POLY_LOW = 7'h09;

  // buses
  localparam int BEAT_POSITIONS = 160;
  localparam int SOFT_WIDTH = BEAT_POSITIONS * SOFT_BITS;
  localparam int SYMBOL_BITS = 10;
  localparam int WORD_SYMBOLS = 12;
  localparam int BEAT_SYMBOLS = 16;
  localparam int SYM_WIDTH = BEAT_SYMBOLS * SYMBOL_BITS;

  // deinterleaver
  localparam int BRANCHES = 4;
  localparam int BRANCH_STEP = 40;
  localparam int BRANCH_SYMBOLS = BEAT_SYMBOLS / BRANCHES;
  localparam int BRANCH_BITS = BRANCH_SYMBOLS * SYMBOL_BITS;

  // lane datapath
  localparam int SLOTS = 2;
  localparam int WORD_BITS = WORD_POSITIONS * SOFT_BITS;
  localparam int VECTOR_BITS = WORD_POSITIONS * REL_BITS;
  localparam int REL_THRESHOLDS = (1 << REL_BITS) - 1;
  localparam int DATA_FIRST = SYN_BITS;
  localparam int DATA_BITS = WORD_SYMBOLS * SYMBOL_BITS;
  localparam int FLIP_COUNT_BITS = $clog2(LRP_COUNT + 2);
  localparam int GROUP_EVALUATORS = 8;
  localparam int EVALUATOR_GROUPS = (TEST_PATTERNS + GROUP_EVALUATORS - 1) / GROUP_EVALUATORS;
  localparam logic [SCORE_BITS-1:0] SCORE_FAIL = '1;
  localparam int LOW_BITS = (LRP_COUNT + 1) / 2;
  localparam int HIGH_BITS = LRP_COUNT - LOW_BITS;
  localparam int LOW_SETS = 1 << LOW_BITS;
  localparam int HIGH_SETS = 1 << HIGH_BITS;
  localparam int FINALISTS = 2;

  typedef struct packed {
    logic [SCORE_BITS-1:0] score;
    logic [LRP_COUNT-1:0] pattern;
    logic [SYN_BITS-1:0] syndrome;
  } candidate_t;
  localparam int LANE_SCAN_CHAINS = 8;

  // symbol gearbox, in quads of four symbols
  localparam int QUAD_SYMBOLS = 4;
  localparam int QUAD_BITS = QUAD_SYMBOLS * SYMBOL_BITS;
  localparam int WORD_QUADS = WORD_SYMBOLS / QUAD_SYMBOLS;
  localparam int BEAT_QUADS = BEAT_SYMBOLS / QUAD_SYMBOLS;
  localparam int BUFFER_QUADS = 5;

  // sram
  localparam int SRAM_WORDS = 128;
  localparam int SRAM_ADDR_BITS = $clog2(SRAM_WORDS);
  localparam int SRAM_BITS = 64;

  // configuration
  localparam logic [SCORE_BITS-1:0] SCORE_LIMIT_RESET = 6'd8;
  localparam logic [7:0] LANE_MAP_RESET = 8'hE4;

  // parity-check column of a position, x^i mod p(x); the overall parity position has none
  function automatic logic [SYN_BITS-1:0] parity_column(input int position);
    logic [SYN_BITS-1:0] column;
    if (position >= WORD_POSITIONS - 1) begin
      return '0;
    end
    column = 7'd1;
    for (int step = 0; step < position; step++) begin
      column = {column[SYN_BITS-2:0], 1'b0} ^ (column[SYN_BITS-1] ? POLY_LOW : '0);
    end
    return column;
  endfunction

  // parity-check columns of all positions
  function automatic logic [WORD_POSITIONS-1:0][SYN_BITS-1:0] column_table();
    logic [WORD_POSITIONS-1:0][SYN_BITS-1:0] table_out;
    logic [SYN_BITS-1:0] column;
    column = 7'd1;
    for (int position = 0; position < WORD_POSITIONS - 1; position++) begin
      table_out[position] = column;
      column = {column[SYN_BITS-2:0], 1'b0} ^ (column[SYN_BITS-1] ? POLY_LOW : '0);
    end
    table_out[WORD_POSITIONS-1] = '0;
    return table_out;
  endfunction

  localparam logic [WORD_POSITIONS-1:0][SYN_BITS-1:0] COLUMNS = column_table();

  // positions whose parity-check column has a given bit set
  function automatic logic [SYN_BITS-1:0][WORD_POSITIONS-1:0] check_mask_table();
    logic [SYN_BITS-1:0][WORD_POSITIONS-1:0] masks;
    for (int bit_index = 0; bit_index < SYN_BITS; bit_index++) begin
      for (int position = 0; position < WORD_POSITIONS; position++) begin
        masks[bit_index][position] = COLUMNS[position][bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [SYN_BITS-1:0][WORD_POSITIONS-1:0] CHECK_MASKS = check_mask_table();

endpackage
