module conv_deinterleaver
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SYM_WIDTH-1:0] beat,
  input  logic beat_valid,
  output logic [SYM_WIDTH-1:0] sym_data,
  output logic sym_valid
);

  localparam int FILL_LIMIT = BRANCH_STEP * (BRANCHES - 1);
  localparam int FILL_BITS = $clog2(FILL_LIMIT + 1);

  logic [BRANCHES-1:0][BRANCH_BITS-1:0] branch_in;
  logic [BRANCHES-1:0][BRANCH_BITS-1:0] branch_out;
  logic [BRANCHES-1:0] filled;
  logic [FILL_BITS-1:0] beats_seen;
  logic [SYM_WIDTH-1:0] sym_next;

  // symbol m of a beat belongs to branch m mod 4
  always_comb begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int member = 0; member < BRANCH_SYMBOLS; member++) begin
        branch_in[branch][SYMBOL_BITS*member +: SYMBOL_BITS] = beat[SYMBOL_BITS*(BRANCHES*member+branch) +: SYMBOL_BITS];
      end
    end
  end

  // branches are empty until their delay has passed once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_seen <= '0;
    end else if (beat_valid && beats_seen != FILL_BITS'(FILL_LIMIT)) begin
      beats_seen <= beats_seen + FILL_BITS'(1);
    end
  end

  assign filled[0] = 1'b1;
  assign branch_out[0] = branch_in[0];

  // delay lines, each a ring of 40 x branch entries
  for (genvar branch = 1; branch < BRANCHES; branch++) begin : g_branch
    localparam int DEPTH = BRANCH_STEP * branch;

    logic [SRAM_ADDR_BITS-1:0] write_pointer;
    logic [SRAM_ADDR_BITS-1:0] next_pointer;
    logic [SRAM_ADDR_BITS-1:0] read_pointer;

    assign next_pointer = (write_pointer == SRAM_ADDR_BITS'(DEPTH - 1)) ? '0 : write_pointer + SRAM_ADDR_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
      end else if (beat_valid) begin
        write_pointer <= next_pointer;
      end
    end

    // read the entry that the next beat will overwrite, so a read never meets a write
    assign read_pointer = beat_valid ? next_pointer : write_pointer;
    assign filled[branch] = beats_seen >= FILL_BITS'(DEPTH);

    sram_2p #(
      .DATA_WIDTH(BRANCH_BITS)
    ) u_sram (
      .clk(clk),
      .read_enable(1'b1),
      .read_address(read_pointer),
      .read_data(branch_out[branch]),
      .write_enable(beat_valid),
      .write_address(write_pointer),
      .write_data(branch_in[branch])
    );
  end

  // output register at the east pins, zero while not valid
  always_comb begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int member = 0; member < BRANCH_SYMBOLS; member++) begin
        sym_next[SYMBOL_BITS*(BRANCHES*member+branch) +: SYMBOL_BITS] = (rst_n & beat_valid & filled[branch]) ? branch_out[branch][SYMBOL_BITS*member +: SYMBOL_BITS] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sym_data <= sym_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= beat_valid;
    end
  end

endmodule
