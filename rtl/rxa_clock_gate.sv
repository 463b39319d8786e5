// ============================================================================
// rxa_clock_gate.sv : kit clock gate with reset-forced enable
// ============================================================================
module rxa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // A synchronous reset must reach the flops behind the gate, so the gate is
  // held open while the domain's reset is asserted.
  logic open;

  assign open = enable | reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
