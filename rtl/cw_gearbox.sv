module cw_gearbox
  import ifec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SOFT_WIDTH-1:0] beat_data,
  input  logic beat_valid,
  input  logic beat_start,
  output logic [WORD_BITS-1:0] word_a,
  output logic valid_a,
  output logic [WORD_BITS-1:0] word_b,
  output logic valid_b
);

  localparam int TAIL_BITS = SOFT_WIDTH - WORD_BITS;
  localparam int HOLD_BITS = 3 * TAIL_BITS;

  logic [1:0] phase;
  logic aligned;
  logic [HOLD_BITS-1:0] hold;
  logic accept;
  logic [1:0] beat_phase;
  logic [WORD_BITS-1:0] word_a_next;

  // a start flag realigns the group and drops any partial word
  assign accept = beat_valid & (aligned | beat_start);
  assign beat_phase = beat_start ? 2'd0 : phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      aligned <= 1'b0;
    end else if (accept) begin
      phase <= beat_phase + 2'd1;
      aligned <= 1'b1;
    end
  end

  // tail of the last accepted beat, positions 64 to 159
  always_ff @(posedge clk) begin
    if (accept) begin
      hold <= beat_data[SOFT_WIDTH-1 -: HOLD_BITS];
    end
  end

  // word cut by phase
  always_comb begin
    case (beat_phase)
      2'd0: word_a_next = beat_data[WORD_BITS-1:0];
      2'd1: word_a_next = {beat_data[WORD_BITS-TAIL_BITS-1:0], hold[HOLD_BITS-1 -: TAIL_BITS]};
      2'd2: word_a_next = {beat_data[WORD_BITS-2*TAIL_BITS-1:0], hold[HOLD_BITS-1 -: 2*TAIL_BITS]};
      default: word_a_next = {beat_data[WORD_BITS-3*TAIL_BITS-1:0], hold};
    endcase
  end

  always_ff @(posedge clk) begin
    word_a <= word_a_next;
    word_b <= beat_data[SOFT_WIDTH-1 -: WORD_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= accept;
      valid_b <= accept & (beat_phase == 2'd3);
    end
  end

endmodule
