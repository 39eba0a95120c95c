module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_done,
  output logic             src_reply,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_reply,
  output logic             dst_take,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             request_sync;
  logic             acknowledge_sync;
  logic             running;
  logic             start;
  logic             new_request;
  logic [WIDTH-1:0] data;
  logic             reply;

  // sending side
  // The launch reads a registered copy of the reset, so that the request and every data bit see one value of
  // it even when src_rst_n is asserted between clock edges. A request that escapes the reset then carries one
  // whole word, and the request's own reset stays immediate. The sender sees the handshake busy until the copy
  // is high, so that it keeps a word that cannot be launched yet.
  always_ff @(posedge src_clk) begin
    running <= src_rst_n;
  end

  assign start = running && src_send && !request && !acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // held while the receiver can still see the request
  always_ff @(posedge src_clk) begin
    if (start) begin
      data <= src_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(src_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign src_busy = request || acknowledge_sync || !running;
  assign src_done = request && acknowledge_sync;
  assign src_reply = reply;

  // receiving side
  sync_2ff u_request_sync (
    .clk(dst_clk),
    .d(request),
    .q(request_sync)
  );

  // The acknowledge has no reset and follows the request even in reset, so a receiver in reset still
  // completes every handshake and never takes an old request as a new one after its reset.
  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  assign new_request = request_sync && !acknowledge;
  assign dst_take = new_request && dst_rst_n;
  assign dst_data = data;

  // answer of the latest request, held with the acknowledge
  always_ff @(posedge dst_clk) begin
    if (new_request) begin
      reply <= dst_reply && dst_rst_n;
    end
  end

endmodule
