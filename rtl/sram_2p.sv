module sram_2p
  import ifec_pkg::*;
#(
  parameter int DATA_WIDTH = SRAM_BITS
) (
  input  logic clk,
  input  logic read_enable,
  input  logic [SRAM_ADDR_BITS-1:0] read_address,
  output logic [DATA_WIDTH-1:0] read_data,
  input  logic write_enable,
  input  logic [SRAM_ADDR_BITS-1:0] write_address,
  input  logic [DATA_WIDTH-1:0] write_data
);

  logic [SRAM_BITS-1:0] macro_write_data;
  logic [SRAM_BITS-1:0] macro_write_mask;
  logic [SRAM_BITS-1:0] macro_read_data;

  // unused columns are masked off and never written
  assign macro_write_data = SRAM_BITS'(write_data);
  assign macro_write_mask = SRAM_BITS'({DATA_WIDTH{1'b1}});
  assign read_data = macro_read_data[DATA_WIDTH-1:0];

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(macro_write_data),
    .wmask_in(macro_write_mask),
    .rdata_out(macro_read_data)
  );

endmodule
