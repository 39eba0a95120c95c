module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  // Plain flops without an asynchronous reset are enough, because the reset is only specified with the
  // clock running and every register behind it has a synchronous reset.
  sync_2ff u_sync (
    .clk(clk),
    .d(rst_async_n),
    .q(synced_n)
  );

  // scan controls the reset from the pin
  assign rst_n = test_mode ? rst_async_n : synced_n;

endmodule
