// ============================================================================
// rxa_part_tournament.sv : four-entry priority tournament with one-hot winner
// ============================================================================
module rxa_part_tournament
  import rxa_pkg::*;
(
  input  logic [3:0]              entry_valid,
  input  logic [4*PRIORITY_W-1:0] entry_priority,
  output logic [3:0]              winner,
  output logic                    best_valid,
  output logic [PRIORITY_W-1:0]   best_priority
);

  logic [PRIORITY_W-1:0] priority0;
  logic [PRIORITY_W-1:0] priority1;
  logic [PRIORITY_W-1:0] priority2;
  logic [PRIORITY_W-1:0] priority3;

  assign priority0 = entry_priority[0*PRIORITY_W +: PRIORITY_W];
  assign priority1 = entry_priority[1*PRIORITY_W +: PRIORITY_W];
  assign priority2 = entry_priority[2*PRIORITY_W +: PRIORITY_W];
  assign priority3 = entry_priority[3*PRIORITY_W +: PRIORITY_W];

  // Pairwise compares
  // An entry beats a later one on equal priority, so ties go to the lower
  // index.
  logic beats01;
  logic beats02;
  logic beats03;
  logic beats12;
  logic beats13;
  logic beats23;

  assign beats01 = entry_valid[0] & (~entry_valid[1] | (priority0 >= priority1));
  assign beats02 = entry_valid[0] & (~entry_valid[2] | (priority0 >= priority2));
  assign beats03 = entry_valid[0] & (~entry_valid[3] | (priority0 >= priority3));
  assign beats12 = entry_valid[1] & (~entry_valid[2] | (priority1 >= priority2));
  assign beats13 = entry_valid[1] & (~entry_valid[3] | (priority1 >= priority3));
  assign beats23 = entry_valid[2] & (~entry_valid[3] | (priority2 >= priority3));

  // One-hot winner
  assign winner[0] =  beats01 &  beats02 &  beats03;
  assign winner[1] = ~beats01 &  beats12 &  beats13;
  assign winner[2] = ~beats02 & ~beats12 &  beats23;
  assign winner[3] = ~beats03 & ~beats13 & ~beats23;

  assign best_valid    = |entry_valid;
  assign best_priority = ({PRIORITY_W{winner[0]}} & priority0)
                       | ({PRIORITY_W{winner[1]}} & priority1)
                       | ({PRIORITY_W{winner[2]}} & priority2)
                       | ({PRIORITY_W{winner[3]}} & priority3);

endmodule
