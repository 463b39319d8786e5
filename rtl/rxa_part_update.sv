// ============================================================================
// rxa_part_update.sv : update stage of 32 lanes and candidate registers
// ============================================================================
module rxa_part_update
  import rxa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                advance,
  input  logic [LANES*(FIELD_W+1)-1:0]        read_words,
  input  logic [SLICE_W-1:0]                  slice,
  input  logic                                pending,
  input  logic [LANES-1:0]                    own_lanes,
  input  logic                                flip_spin,
  input  logic                                trial,
  input  logic [TEMP_W-1:0]                   temperature,
  input  logic [LANES-1:0]                    signs,
  input  logic [LANES*PRIORITY_W-1:0]         priorities,
  output logic [LANES*(FIELD_W+1)-1:0]        write_words,
  output logic [LANES-1:0]                    candidate_valid,
  output logic [LANES*PRIORITY_W-1:0]         candidate_priority,
  output logic [LANES/4*6-1:0]                candidate_order,
  output logic [LANES*FIELD_W-1:0]            candidate_field,
  output logic [LANES-1:0]                    candidate_spin
);

  localparam int WORD_W = FIELD_W + 1;

  // Lanes
  logic [LANES-1:0] candidate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rxa_part_lane u_lane (
      .word        (read_words[lane*WORD_W +: WORD_W]),
      .coupling    (slice[lane*COUPLING_W +: COUPLING_W]),
      .apply       (pending & ~own_lanes[lane]),
      .own_spin    (own_lanes[lane]),
      .new_spin    (flip_spin),
      .sign        (signs[lane]),
      .temperature (temperature),
      .updated     (write_words[lane*WORD_W +: WORD_W]),
      .candidate   (candidate[lane])
    );
  end

  // Candidate registers, gated for each field macro
  // The priorities are known before the trial, so the six compares of each
  // first-level tournament are made here and registered with the candidates.
  for (genvar macro = 0; macro < FIELD_MACROS; macro++) begin : g_macro
    localparam int FIRST = macro * LANES_PER_MACRO;
    localparam int COUNT = LANES_PER_MACRO;

    logic [PRIORITY_W-1:0]       priority0;
    logic [PRIORITY_W-1:0]       priority1;
    logic [PRIORITY_W-1:0]       priority2;
    logic [PRIORITY_W-1:0]       priority3;
    logic                        gated_clk;
    logic [COUNT-1:0]            valid_q;
    logic [COUNT*PRIORITY_W-1:0] priority_q;
    logic [5:0]                  order_q;
    logic [COUNT*FIELD_W-1:0]    field_q;
    logic [COUNT-1:0]            spin_q;

    assign priority0 = priorities[(FIRST+0)*PRIORITY_W +: PRIORITY_W];
    assign priority1 = priorities[(FIRST+1)*PRIORITY_W +: PRIORITY_W];
    assign priority2 = priorities[(FIRST+2)*PRIORITY_W +: PRIORITY_W];
    assign priority3 = priorities[(FIRST+3)*PRIORITY_W +: PRIORITY_W];

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int index = 0; index < COUNT; index++) begin
        valid_q[index]                             <= candidate[FIRST+index] & trial;
        priority_q[index*PRIORITY_W +: PRIORITY_W] <= priorities[(FIRST+index)*PRIORITY_W +: PRIORITY_W];
        field_q[index*FIELD_W +: FIELD_W]          <= write_words[(FIRST+index)*WORD_W +: FIELD_W];
        spin_q[index]                              <= write_words[(FIRST+index)*WORD_W + FIELD_W];
      end
      order_q <= {priority2 >= priority3,
                  priority1 >= priority3,
                  priority1 >= priority2,
                  priority0 >= priority3,
                  priority0 >= priority2,
                  priority0 >= priority1};
    end

    assign candidate_valid[FIRST +: COUNT]                          = valid_q;
    assign candidate_priority[FIRST*PRIORITY_W +: COUNT*PRIORITY_W] = priority_q;
    assign candidate_order[macro*6 +: 6]                            = order_q;
    assign candidate_field[FIRST*FIELD_W +: COUNT*FIELD_W]          = field_q;
    assign candidate_spin[FIRST +: COUNT]                           = spin_q;
  end

endmodule
