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

  // configuration
  localparam logic [SCORE_BITS-1:0] SCORE_LIMIT_RESET = 6'd24;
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

endpackage
