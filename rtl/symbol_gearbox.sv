module symbol_gearbox
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [DATA_BITS-1:0] data_a,
  input  logic valid_a,
  input  logic [DATA_BITS-1:0] data_b,
  input  logic valid_b,
  output logic [SYM_WIDTH-1:0] beat,
  output logic beat_valid
);

  localparam int INCOMING_QUADS = 2 * WORD_QUADS;
  localparam int SOURCES = BUFFER_QUADS + INCOMING_QUADS;
  localparam int HELD_STATES = BUFFER_QUADS + 1;
  localparam int ARRIVALS = 3;
  localparam int CASES = HELD_STATES * ARRIVALS;

  // source of one output quad for a held count and number of arriving words, or -1 for none
  function automatic int source_of(input int quad, input int held_count, input int words, input bit to_buffer);
    int total;
    int index;
    total = held_count + WORD_QUADS * words;
    index = quad;
    if (to_buffer && total >= BEAT_QUADS) begin
      index = quad + BEAT_QUADS;
    end
    if (index < held_count) begin
      return index;
    end
    if (index - held_count < WORD_QUADS * words) begin
      return BUFFER_QUADS + index - held_count;
    end
    return -1;
  endfunction

  function automatic logic [SOURCES-1:0][CASES-1:0] select_table(input int quad, input bit to_buffer);
    logic [SOURCES-1:0][CASES-1:0] cases;
    cases = '0;
    for (int held_count = 0; held_count < HELD_STATES; held_count++) begin
      for (int words = 0; words < ARRIVALS; words++) begin
        if (source_of(quad, held_count, words, to_buffer) >= 0) begin
          cases[source_of(quad, held_count, words, to_buffer)][held_count*ARRIVALS+words] = 1'b1;
        end
      end
    end
    return cases;
  endfunction

  function automatic logic [HELD_STATES-1:0][CASES-1:0] held_table();
    logic [HELD_STATES-1:0][CASES-1:0] cases;
    int total;
    cases = '0;
    for (int held_count = 0; held_count < HELD_STATES; held_count++) begin
      for (int words = 0; words < ARRIVALS; words++) begin
        total = held_count + WORD_QUADS * words;
        if (total >= BEAT_QUADS) begin
          total = total - BEAT_QUADS;
        end
        if (total < HELD_STATES) begin
          cases[total][held_count*ARRIVALS+words] = 1'b1;
        end
      end
    end
    return cases;
  endfunction

  function automatic logic [CASES-1:0] emit_table();
    logic [CASES-1:0] cases;
    for (int held_count = 0; held_count < HELD_STATES; held_count++) begin
      for (int words = 0; words < ARRIVALS; words++) begin
        cases[held_count*ARRIVALS+words] = (held_count + WORD_QUADS * words >= BEAT_QUADS);
      end
    end
    return cases;
  endfunction

  localparam logic [HELD_STATES-1:0][CASES-1:0] HELD_CASES = held_table();
  localparam logic [CASES-1:0] EMIT_CASES = emit_table();

  logic gated_clk;
  logic [BUFFER_QUADS-1:0][QUAD_BITS-1:0] buffer;
  logic [HELD_STATES-1:0] held;
  logic [SOURCES-1:0][QUAD_BITS-1:0] source;
  logic [ARRIVALS-1:0] arriving;
  logic [CASES-1:0] case_on;
  logic [BEAT_QUADS-1:0][QUAD_BITS-1:0] beat_next;
  logic [BUFFER_QUADS-1:0][QUAD_BITS-1:0] buffer_next;
  logic [HELD_STATES-1:0] held_next;
  logic emit;

  // clocked only while a word arrives or a beat is held or due
  clock_gate u_gate (
    .clk(clk),
    .enable(valid_a | valid_b | beat_valid | (|held[HELD_STATES-1:BEAT_QUADS])),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // held quads first, then the new words in stream order; slot b only carries the later word of a pair
  assign source = {data_b, data_a, buffer};
  assign arriving[0] = ~valid_a;
  assign arriving[1] = valid_a & ~valid_b;
  assign arriving[2] = valid_b;

  // held count is one-hot, so every select is a short sum of products
  for (genvar held_count = 0; held_count < HELD_STATES; held_count++) begin : g_held
    for (genvar words = 0; words < ARRIVALS; words++) begin : g_words
      assign case_on[held_count*ARRIVALS+words] = held[held_count] & arriving[words];
    end

    assign held_next[held_count] = |(case_on & HELD_CASES[held_count]);
  end

  assign emit = |(case_on & EMIT_CASES);

  for (genvar quad = 0; quad < BUFFER_QUADS; quad++) begin : g_quad
    localparam logic [SOURCES-1:0][CASES-1:0] BUFFER_CASES = select_table(quad, 1'b1);

    logic [SOURCES-1:0][QUAD_BITS-1:0] buffer_terms;

    for (genvar index = 0; index < SOURCES; index++) begin : g_source
      assign buffer_terms[index] = source[index] & {QUAD_BITS{|(case_on & BUFFER_CASES[index])}};
    end

    always_comb begin
      buffer_next[quad] = '0;
      for (int index = 0; index < SOURCES; index++) begin
        buffer_next[quad] = buffer_next[quad] | buffer_terms[index];
      end
    end

    if (quad < BEAT_QUADS) begin : g_beat
      localparam logic [SOURCES-1:0][CASES-1:0] BEAT_CASES = select_table(quad, 1'b0);

      logic [SOURCES-1:0][QUAD_BITS-1:0] beat_terms;

      for (genvar index = 0; index < SOURCES; index++) begin : g_source
        assign beat_terms[index] = source[index] & {QUAD_BITS{|(case_on & BEAT_CASES[index])}};
      end

      always_comb begin
        beat_next[quad] = '0;
        for (int index = 0; index < SOURCES; index++) begin
          beat_next[quad] = beat_next[quad] | beat_terms[index];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    buffer <= buffer_next;
    beat <= beat_next;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held <= HELD_STATES'(1);
      beat_valid <= 1'b0;
    end else begin
      held <= held_next;
      beat_valid <= emit;
    end
  end

endmodule
