module fec_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             snapshot,
  input  logic [1:0]       stat_words,
  input  logic [3:0]       stat_bits,
  input  logic [1:0]       stat_uncorr,
  output logic [2:0][47:0] copy
);

  logic [1:0]       words_increment;
  logic [3:0]       bits_increment;
  logic [1:0]       uncorr_increment;
  logic [2:0][3:0]  increment;
  logic [2:0][47:0] live;
  logic             copy_clk;

  // event counts from the lane pins
  always_ff @(posedge clk) begin
    words_increment <= stat_words;
    bits_increment <= stat_bits;
    uncorr_increment <= stat_uncorr;
  end

  assign increment[0] = {2'b00, words_increment};
  assign increment[1] = bits_increment;
  assign increment[2] = {2'b00, uncorr_increment};

  // saturating live counters
  for (genvar counter = 0; counter < 3; counter++) begin : gen_counter
    logic        enable;
    logic        gated_clk;
    logic [4:0]  low_sum;
    logic [43:0] high;
    logic [43:0] high_next;
    logic        saturate;
    logic [47:0] count;

    assign enable = snapshot || increment[counter] != 4'd0;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    // The increment touches only the low four bits, so the high part's increment and its all-ones test
    // start from the register, in parallel with the low sum.
    assign low_sum = {1'b0, count[3:0]} + {1'b0, increment[counter]};
    assign high = count[47:4];
    assign high_next = low_sum[4] ? high + 44'd1 : high;
    assign saturate = low_sum[4] && &high;

    // a snapshot restarts the count from this cycle's increment
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (snapshot) begin
        count <= {44'd0, increment[counter]};
      end else if (saturate) begin
        count <= '1;
      end else begin
        count <= {high_next, low_sum[3:0]};
      end
    end

    assign live[counter] = count;
  end

  // The copy gate gets no reset, so a core reset never changes a copy that the register side may be reading.
  clock_gate u_copy_gate (
    .clk(clk),
    .enable(snapshot),
    .test_enable(scan_en),
    .rst_n(1'b1),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= live;
  end

endmodule
