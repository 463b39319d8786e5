// ============================================================================
// rxa_part_trial_source.sv : eleven xorshift generators for signs and priorities
// ============================================================================
module rxa_part_trial_source
  import rxa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        load,
  input  logic                        advance,
  input  logic [31:0]                 seed,
  output logic [LANES-1:0]            signs,
  output logic [LANES*PRIORITY_W-1:0] priorities
);

  localparam int          GENERATORS = PRIORITY_W + 1;
  localparam logic [31:0] GOLDEN     = 32'h9E3779B9;

  // The registers hold the values after the step, ready for the next trial
  // slot. A load therefore steps the seeded state once on the way in.
  logic        gated_clk;
  logic [31:0] state [GENERATORS];

  rxa_clock_gate u_gate (
    .clk       (clk),
    .enable    (load | advance),
    .reset     (~rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  for (genvar index = 0; index < GENERATORS; index++) begin : g_generator
    localparam logic [31:0] OFFSET = GOLDEN * (index + 1);
    localparam int          ROTATE = 3 * index;

    logic [31:0] rotated;
    logic [31:0] seeded;
    logic [31:0] source;
    logic [31:0] stepped;
    logic [31:0] value_q;

    // Each generator sees the seed rotated by its own amount, so the
    // priority bits do not follow the sign bit whatever the seed.
    assign rotated = (seed << ROTATE) | (seed >> (32 - ROTATE));
    assign seeded  = rotated ^ OFFSET;
    assign source = !load            ? value_q
                  : (seeded == '0)   ? GOLDEN
                  :                    seeded;

    rxa_xorshift32 u_step (
      .state      (source),
      .next_state (stepped)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= stepped;
    end

    assign state[index] = value_q;
  end

  // Bit assignment
  assign signs = state[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bit_index = 0; bit_index < PRIORITY_W; bit_index++) begin : g_bit
      assign priorities[lane*PRIORITY_W + bit_index] = state[bit_index+1][lane];
    end
  end

endmodule
