// ============================================================================
// rxa_part_tournament.sv : four-entry priority tournament with one-hot winner
// ============================================================================
module rxa_part_tournament
  import rxa_pkg::*;
(
  input  logic [3:0]              entry_valid,
  input  logic [4*PRIORITY_W-1:0] entry_priority,
  input  logic [5:0]              order,
  output logic [3:0]              winner,
  output logic                    best_valid,
  output logic [PRIORITY_W-1:0]   best_priority
);

  // Order bits, priority of the lower entry at least that of the higher
  logic order01;
  logic order02;
  logic order03;
  logic order12;
  logic order13;
  logic order23;

  assign {order23, order13, order12, order03, order02, order01} = order;

  // Pairwise outcomes
  // An entry beats a later one on equal priority, so ties go to the lower
  // index.
  logic beats01;
  logic beats02;
  logic beats03;
  logic beats12;
  logic beats13;
  logic beats23;

  assign beats01 = entry_valid[0] & (~entry_valid[1] | order01);
  assign beats02 = entry_valid[0] & (~entry_valid[2] | order02);
  assign beats03 = entry_valid[0] & (~entry_valid[3] | order03);
  assign beats12 = entry_valid[1] & (~entry_valid[2] | order12);
  assign beats13 = entry_valid[1] & (~entry_valid[3] | order13);
  assign beats23 = entry_valid[2] & (~entry_valid[3] | order23);

  // One-hot winner
  assign winner[0] =  beats01 &  beats02 &  beats03;
  assign winner[1] = ~beats01 &  beats12 &  beats13;
  assign winner[2] = ~beats02 & ~beats12 &  beats23;
  assign winner[3] = ~beats03 & ~beats13 & ~beats23;

  assign best_valid = |entry_valid;

  always_comb begin
    best_priority = '0;
    for (int entry = 0; entry < 4; entry++) begin
      best_priority = best_priority | ({PRIORITY_W{winner[entry]}} & entry_priority[entry*PRIORITY_W +: PRIORITY_W]);
    end
  end

endmodule
