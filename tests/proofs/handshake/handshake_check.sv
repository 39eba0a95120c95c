module handshake_check #(
  parameter WIDTH = 3,
  parameter SKEW = 1,
  parameter CORE_GAP_MIN = 2,
  parameter CORE_GAP_MAX = 3
) ();

  localparam HCLK_TICKS = 6;
  localparam HRESETN_CYCLES = 16;
  localparam CORE_RESET_CYCLES = 32;

  // clocks
  reg [2:0] hclk_phase;
  reg [2:0] core_gap;
  (* anyseq *) reg core_early;

  wire hclk_rise = hclk_phase == 0;
  wire core_rise = core_gap == CORE_GAP_MAX || (core_gap >= CORE_GAP_MIN && core_early);

  always @($global_clock) begin
    hclk_phase <= hclk_phase == HCLK_TICKS - 1 ? 0 : hclk_phase + 1;
    core_gap <= core_rise ? 1 : core_gap + 1;
  end

  always @* begin
    assume(hclk_phase < HCLK_TICKS);
    assume(core_gap >= 1 && core_gap <= CORE_GAP_MAX);
  end

  // hresetn, as seen at each hclk edge
  reg hresetn = 1'b0;
  reg hresetn_before = 1'b0;
  reg [4:0] hresetn_low = 0;
  (* anyseq *) reg hresetn_next;

  always @($global_clock) begin
    if (hclk_rise) begin
      hresetn <= hresetn_next;
      hresetn_before <= hresetn;
      hresetn_low <= hresetn ? 0 : hresetn_low == HRESETN_CYCLES ? hresetn_low : hresetn_low + 1;
    end
  end

  always @* begin
    assume(hresetn_low <= HRESETN_CYCLES);
    if (hclk_rise && !hresetn && hresetn_low < HRESETN_CYCLES - 1) begin
      assume(!hresetn_next);
    end
  end

  wire assertion = hresetn_before && !hresetn;
  wire landing = SKEW && assertion;

  // core reset
  reg core_reset_n = 1'b0;
  reg [5:0] core_reset_low = 0;
  (* anyseq *) reg core_reset_next;

  always @($global_clock) begin
    if (core_rise) begin
      core_reset_n <= core_reset_next;
      core_reset_low <= core_reset_n ? 0 : core_reset_low == CORE_RESET_CYCLES ? core_reset_low : core_reset_low + 1;
    end
  end

  always @* begin
    assume(core_reset_low <= CORE_RESET_CYCLES);
    if (core_rise && !core_reset_n && core_reset_low < CORE_RESET_CYCLES - 1) begin
      assume(!core_reset_next);
    end
  end

  // handshake
  (* anyseq *) reg src_send;
  (* anyseq *) reg [WIDTH-1:0] src_data;
  (* anyseq *) reg dst_reply;
  wire dst_take;
  wire [WIDTH-1:0] dst_data;
  wire request;

  cdc_handshake_skewed dut (
    .src_clk_rise(hclk_rise),
    .dst_clk_rise(core_rise),
    .landing(landing),
    .src_rst_n(hresetn),
    .src_send(src_send),
    .src_data(src_data),
    .src_busy(),
    .src_done(),
    .src_reply(),
    .dst_rst_n(core_reset_n),
    .dst_reply(dst_reply),
    .dst_take(dst_take),
    .dst_data(dst_data),
    .state_request(request)
  );

  // The receiver must take the word offered at the edge at which the request rose. src_data is free in every
  // cycle, so a mixture of two words, or a word loaded without a request, differs from it in some trace.
  reg [WIDTH-1:0] offered;
  reg request_before;
  reg [WIDTH-1:0] launched;

  always @($global_clock) begin
    if (hclk_rise) begin
      offered <= src_data;
      request_before <= request;
    end
  end

  wire [WIDTH-1:0] command = request && !request_before ? offered : launched;

  always @($global_clock) begin
    launched <= command;
  end

  // request raised at the edge at which the assertion landed
  reg asserted;
  reg escaped;

  always @($global_clock) begin
    if (hclk_rise) begin
      asserted <= assertion;
    end
  end

  wire escape = request && !request_before ? asserted : escaped;

  always @($global_clock) begin
    escaped <= escape;
  end

  // A change of the data that lands after the last core edge reaches the capture register in less than one
  // core period, which the constraints do not cover, so a take must not see one.
  reg [WIDTH-1:0] data_before;
  reg after_core;
  reg moved;

  wire unsettled = moved || (dst_data != data_before && !after_core);

  always @($global_clock) begin
    data_before <= dst_data;
    after_core <= core_rise;
    moved <= core_rise ? 1'b0 : unsettled;
  end

  // taken word
  always @* begin
    if (core_rise && dst_take) begin
      assert(dst_data == command);
      assert(!unsettled);
    end
    cover(core_rise && dst_take && escape);
  end

endmodule
