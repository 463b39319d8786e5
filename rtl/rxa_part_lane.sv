// ============================================================================
// rxa_part_lane.sv : flip update and trial of one lane
// ============================================================================
module rxa_part_lane
  import rxa_pkg::*;
(
  input  logic [FIELD_W:0]      word,
  input  logic [COUPLING_W-1:0] coupling,
  input  logic                  apply,
  input  logic                  own_spin,
  input  logic                  new_spin,
  input  logic                  sign,
  input  logic [TEMP_W-1:0]     temperature,
  output logic [FIELD_W:0]      updated,
  output logic                  candidate
);

  localparam int SUM_W   = FIELD_W + 1;
  localparam int DELTA_W = COUPLING_W + 2;

  logic [FIELD_W-1:0] field;
  logic               spin;

  assign field = word[FIELD_W-1:0];
  assign spin  = word[FIELD_W];

  // Coupling term 2 s'_k J_ik
  logic [COUPLING_W:0] coupling_wide;
  logic [COUPLING_W:0] coupling_signed;
  logic [DELTA_W-1:0]  delta;

  assign coupling_wide   = {coupling[COUPLING_W-1], coupling};
  assign coupling_signed = new_spin ? (~coupling_wide + 1'b1) : coupling_wide;
  assign delta           = apply ? {coupling_signed, 1'b0} : '0;

  // Field update
  logic [SUM_W-1:0] field_wide;
  logic [SUM_W-1:0] delta_wide;
  logic [SUM_W-1:0] field_sum;
  logic             overflow;
  logic             spin_after;

  assign field_wide = {field[FIELD_W-1], field};
  assign delta_wide = {{(SUM_W-DELTA_W){delta[DELTA_W-1]}}, delta};
  assign field_sum  = field_wide + delta_wide;
  assign overflow   = field_sum[SUM_W-1] ^ field_sum[SUM_W-2];
  assign spin_after = own_spin ? new_spin : spin;
  assign updated    = {spin_after, field_sum[FIELD_W-1:0]};

  // Trial sign of h' + r T
  // The three terms meet in one carry-save step, so the sign does not wait
  // for h'. The sign is inverted when h' wraps at 15 bits, because the trial
  // must see the stored field.
  logic [SUM_W-1:0] temperature_term;
  logic [SUM_W-1:0] partial_sum;
  logic [SUM_W-1:0] partial_carry;
  logic [SUM_W-2:0] majority;
  logic [SUM_W-1:0] trial_sum;
  logic             negative;

  assign temperature_term = sign ? ~{{(SUM_W-TEMP_W){1'b0}}, temperature}
                                 :  {{(SUM_W-TEMP_W){1'b0}}, temperature};
  assign partial_sum      = field_wide ^ delta_wide ^ temperature_term;
  assign majority         = (field_wide[SUM_W-2:0] & delta_wide[SUM_W-2:0])
                          | (field_wide[SUM_W-2:0] & temperature_term[SUM_W-2:0])
                          | (delta_wide[SUM_W-2:0] & temperature_term[SUM_W-2:0]);
  assign partial_carry    = {majority, sign};
  assign trial_sum        = partial_sum + partial_carry;
  assign negative         = trial_sum[SUM_W-1] ^ overflow;

  assign candidate = negative ^ spin_after;

endmodule
