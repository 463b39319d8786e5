// ============================================================================
// hier_flat_part.v : two-register block for the flat timing case
// ============================================================================
module hier_flat_part (core_clk, din, dout);
  input  core_clk;
  input  din;
  output dout;

  wire clk_leaf;
  wire q0n;
  wire d1;
  wire q1n;

  BUFx4_ASAP7_75t_L   clkbuf (.A(core_clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L r0    (.CLK(clk_leaf), .D(din), .QN(q0n));
  INVx2_ASAP7_75t_L    i0    (.A(q0n), .Y(d1));
  DFFHQNx1_ASAP7_75t_L r1    (.CLK(clk_leaf), .D(d1), .QN(q1n));
  INVx2_ASAP7_75t_L    i1    (.A(q1n), .Y(dout));
endmodule
