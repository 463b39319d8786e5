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
  // The coupling term moves the high nine bits by one at most, so they are
  // selected from an increment and a decrement made beside the low add.
  localparam int LOW_W  = DELTA_W;
  localparam int HIGH_W = FIELD_W - LOW_W;

  logic [LOW_W:0]    low_sum;
  logic [HIGH_W-1:0] high;
  logic [HIGH_W-1:0] high_up;
  logic [HIGH_W-1:0] high_down;
  logic [HIGH_W-1:0] high_after;
  logic              step_up;
  logic              step_down;
  logic              overflow;
  logic              spin_after;

  assign low_sum    = {1'b0, field[LOW_W-1:0]} + {1'b0, delta};
  assign high       = field[FIELD_W-1:LOW_W];
  assign high_up    = high + 1'b1;
  assign high_down  = high - 1'b1;
  assign step_up    =  low_sum[LOW_W] & ~delta[DELTA_W-1];
  assign step_down  = ~low_sum[LOW_W] &  delta[DELTA_W-1];
  assign high_after = step_up   ? high_up
                    : step_down ? high_down
                    :             high;
  assign overflow   = (step_up   & (high == {1'b0, {(HIGH_W-1){1'b1}}}))
                    | (step_down & (high == {1'b1, {(HIGH_W-1){1'b0}}}));
  assign spin_after = own_spin ? new_spin : spin;
  assign updated    = {spin_after, high_after, low_sum[LOW_W-1:0]};

  // Trial sign of h' + r T
  // The three terms meet in one carry-save step, so the sign does not wait
  // for h'. The sign is inverted when h' wraps at 15 bits, because the trial
  // must see the stored field.
  logic [SUM_W-1:0] field_wide;
  logic [SUM_W-1:0] delta_wide;
  logic [SUM_W-1:0] temperature_term;
  logic [SUM_W-1:0] partial_sum;
  logic [SUM_W-1:0] partial_carry;
  logic [SUM_W-2:0] majority;
  logic             negative;

  assign field_wide       = {field[FIELD_W-1], field};
  assign delta_wide       = {{(SUM_W-DELTA_W){delta[DELTA_W-1]}}, delta};
  assign temperature_term = sign ? ~{{(SUM_W-TEMP_W){1'b0}}, temperature}
                                 :  {{(SUM_W-TEMP_W){1'b0}}, temperature};
  assign partial_sum      = field_wide ^ delta_wide ^ temperature_term;
  assign majority         = (field_wide[SUM_W-2:0] & delta_wide[SUM_W-2:0])
                          | (field_wide[SUM_W-2:0] & temperature_term[SUM_W-2:0])
                          | (delta_wide[SUM_W-2:0] & temperature_term[SUM_W-2:0]);
  assign partial_carry    = {majority, sign};

  // Carry into the sign bit, as a tree of group generate and propagate
  localparam int LEVELS = $clog2(SUM_W - 1);

  wire [SUM_W-2:0] tree_generate  [LEVELS+1];
  wire [SUM_W-2:0] tree_propagate [LEVELS+1];

  assign tree_generate[0]  = partial_sum[SUM_W-2:0] & partial_carry[SUM_W-2:0];
  assign tree_propagate[0] = partial_sum[SUM_W-2:0] | partial_carry[SUM_W-2:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < SUM_W - 1; index++) begin : g_bit
      if ((index % (2 * SPAN) == 0) && (index + SPAN < SUM_W - 1)) begin : g_join
        assign tree_generate[level+1][index]  = tree_generate[level][index+SPAN]
                                              | (tree_propagate[level][index+SPAN] & tree_generate[level][index]);
        assign tree_propagate[level+1][index] = tree_propagate[level][index+SPAN] & tree_propagate[level][index];
      end else begin : g_pass
        assign tree_generate[level+1][index]  = tree_generate[level][index];
        assign tree_propagate[level+1][index] = tree_propagate[level][index];
      end
    end
  end

  assign negative  = partial_sum[SUM_W-1] ^ partial_carry[SUM_W-1] ^ tree_generate[LEVELS][0] ^ overflow;
  assign candidate = negative ^ spin_after;

endmodule
