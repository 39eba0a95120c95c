module deinterleaver_miter
  import ifec_pkg::*;
(
  input  logic rst_n,
  input  logic [SYM_WIDTH-1:0] beat_gold,
  input  logic [SYM_WIDTH-1:0] beat_other,
  input  logic beat_valid
);

  logic clk;
  logic started;
  logic [SYM_WIDTH-1:0] sym_data_gold;
  logic [SYM_WIDTH-1:0] sym_data_other;
  logic sym_valid_gold;
  logic sym_valid_other;

  proof_clock u_clock (
    .clk(clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  conv_deinterleaver gold (
    .clk(clk),
    .rst_n(rst_n),
    .beat(beat_gold),
    .beat_valid(beat_valid),
    .sym_data(sym_data_gold),
    .sym_valid(sym_valid_gold)
  );

  conv_deinterleaver other (
    .clk(clk),
    .rst_n(rst_n),
    .beat(beat_other),
    .beat_valid(beat_valid),
    .sym_data(sym_data_other),
    .sym_valid(sym_valid_other)
  );

  // beats may differ only while their valid is low
  always_comb begin
    assume (started || !rst_n);
    assume (!beat_valid || beat_gold == beat_other);
    assert (sym_valid_gold == sym_valid_other);
    assert (sym_data_gold == sym_data_other);
    assert (gold.beats_seen == other.beats_seen);
  end

  // The SRAMs are cut out. Their read data is taken equal, which holds because both copies give them the
  // same reads and writes, as asserted here.
  for (genvar branch = 1; branch < BRANCHES; branch++) begin : g_branch
    always_comb begin
      assume (gold.g_branch[branch].u_sram.macro_read_data == other.g_branch[branch].u_sram.macro_read_data);
      assert (gold.g_branch[branch].write_pointer == other.g_branch[branch].write_pointer);
      assert (gold.g_branch[branch].u_sram.read_enable == other.g_branch[branch].u_sram.read_enable);
      assert (gold.g_branch[branch].u_sram.read_address == other.g_branch[branch].u_sram.read_address);
      assert (gold.g_branch[branch].u_sram.write_enable == other.g_branch[branch].u_sram.write_enable);
      assert (gold.g_branch[branch].u_sram.write_address == other.g_branch[branch].u_sram.write_address);
      assert (!gold.g_branch[branch].u_sram.write_enable
              || gold.g_branch[branch].u_sram.write_data == other.g_branch[branch].u_sram.write_data);
    end
  end

endmodule

module proof_clock (
  output logic clk
);
endmodule
