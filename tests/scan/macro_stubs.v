// Shift-mode stand-ins for the SRAM macros, which are on no chain.
module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [255:0] wd_in,
  output [255:0] rd_out
);
  assign rd_out = 256'd0;
endmodule

module fakeregfile_64x64 (
  input wclk,
  input rclk,
  input wen_in,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input ren_in,
  input [5:0] raddr_in,
  output [63:0] rdata_out
);
  assign rdata_out = 64'd0;
endmodule
