// ============================================================================
// rxa_xorshift32.sv : one step of the 32-bit xorshift generator
// ============================================================================
module rxa_xorshift32 (
  input  logic [31:0] state,
  output logic [31:0] next_state
);

  logic [31:0] shift13;
  logic [31:0] shift17;

  assign shift13    = state ^ (state << 13);
  assign shift17    = shift13 ^ (shift13 >> 17);
  assign next_state = shift17 ^ (shift17 << 5);

endmodule
