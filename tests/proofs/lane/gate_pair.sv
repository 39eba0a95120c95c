module gate_pair (
  input  logic [1:0] enable,
  input  logic [1:0] busy,
  output logic [1:0] gated_clk
);

  logic clk;

  proof_clock u_clock (
    .clk(clk)
  );

  // Each gate opens at least while its copy's busy terms are set. The rest of its enable is free, so any
  // enable that contains those terms is one of its values.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    ICGx1_ASAP7_75t_R u_gate (
      .CLK(clk),
      .ENA(enable[copy] | busy[copy]),
      .SE(1'b0),
      .GCLK(gated_clk[copy])
    );
  end

endmodule
