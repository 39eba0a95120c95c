module lane_switch (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [7:0]                            lane_map,
  input  logic [3:0]                            lane_valid,
  input  logic [3:0][ifec_pkg::SYM_WIDTH-1:0]   lane_data,
  output logic [3:0]                            sym_valid,
  output logic [3:0][ifec_pkg::SYM_WIDTH-1:0]   sym_data
);

  // one register per port, also the east-pin register
  for (genvar port = 0; port < 4; port++) begin : gen_port
    logic [1:0] select;

    assign select = lane_map[2*port +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sym_valid[port] <= 1'b0;
      end else begin
        sym_valid[port] <= lane_valid[select];
      end
    end

    // Data is cleared in reset too, because the lanes still drive their last beat in the first cycle of a
    // reset. Otherwise a lane's data is already zero while its valid is low.
    always_ff @(posedge clk) begin
      sym_data[port] <= rst_n ? lane_data[select] : '0;
    end
  end

endmodule
