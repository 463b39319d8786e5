// ============================================================================
// macros.v : SRAM stubs with read data held low
// ============================================================================
module fakeregfile_64x64 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);
  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  assign rdata_out = 64'd0;
endmodule

module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;

  assign rd_out = 128'd0;
endmodule
