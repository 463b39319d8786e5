// ============================================================================
// hier_flat_tile.v : four chained block copies for the flat timing case
// ============================================================================
module hier_flat_tile (core_clk, din, dout);
  input  core_clk;
  input  din;
  output dout;

  wire clk_top;
  wire tin;
  wire p01;
  wire p12;
  wire p23;
  wire p3o;
  wire qon;

  BUFx8_ASAP7_75t_L    croot  (.A(core_clk), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_L rin    (.CLK(clk_top), .D(din), .QN(tin));
  hier_flat_part       u_part0 (.core_clk(clk_top), .din(tin), .dout(p01));
  hier_flat_part       u_part1 (.core_clk(clk_top), .din(p01), .dout(p12));
  hier_flat_part       u_part2 (.core_clk(clk_top), .din(p12), .dout(p23));
  hier_flat_part       u_part3 (.core_clk(clk_top), .din(p23), .dout(p3o));
  DFFHQNx1_ASAP7_75t_L rout   (.CLK(clk_top), .D(p3o), .QN(qon));
  INVx2_ASAP7_75t_L    iout   (.A(qon), .Y(dout));
  fakeram_512x8        u_bank (.clk(clk_top), .ce_in(tin), .we_in(tin),
                               .addr_in({tin, tin, tin, tin, tin, tin, tin, tin, tin}),
                               .wd_in({tin, tin, tin, tin, tin, tin, tin, tin}),
                               .rd_out());
endmodule
