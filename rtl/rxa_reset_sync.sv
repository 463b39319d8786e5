// ============================================================================
// rxa_reset_sync.sv : reset synchroniser, both edges clocked
// ============================================================================
module rxa_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // No scan flop of the kit has an asynchronous reset, so assertion is
  // clocked too. The reset must therefore last several cycles of the clock.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
