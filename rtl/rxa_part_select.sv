// ============================================================================
// rxa_part_select.sv : selection tree, running best, decision and request
// ============================================================================
module rxa_part_select
  import rxa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        advance,
  input  logic [5:0]                  slot,
  input  logic                        trial,
  input  logic                        pending,
  input  logic [7:0]                  flip_row,
  input  logic                        exchange,
  input  logic                        parity,
  input  logic [LANES-1:0]            candidate_valid,
  input  logic [LANES*PRIORITY_W-1:0] candidate_priority,
  input  logic [LANES/4*6-1:0]        candidate_order,
  input  logic [LANES*FIELD_W-1:0]    candidate_field,
  input  logic [LANES-1:0]            candidate_spin,

  output logic                        request_valid,
  output logic [7:0]                  request_row,
  output logic [2:0]                  request_slice,

  output logic                        decision_valid,
  output logic                        decision_trial,
  output logic                        decision_flip,
  output logic [2:0]                  decision_replica,
  output logic [7:0]                  decision_row,
  output logic                        decision_spin,
  output logic [FIELD_W-1:0]          decision_field,
  output logic                        decision_exchange,
  output logic                        decision_parity,
  output logic                        step_done
);

  localparam int BEST_W = 1 + PRIORITY_W + 8 + FIELD_W + 1;

  logic [2:0] replica;
  logic [2:0] group;
  logic       last_group;

  assign replica    = slot[2:0];
  assign group      = slot[5:3];
  assign last_group = (group == 3'd7);

  // Level 1: lanes in fours
  logic [7:0]              first_valid;
  logic [8*PRIORITY_W-1:0] first_priority;
  logic [15:0]             first_lane;
  logic [8*FIELD_W-1:0]    first_field;
  logic [7:0]              first_spin;

  for (genvar quad = 0; quad < 8; quad++) begin : g_first
    logic [3:0]         winner;
    logic [FIELD_W-1:0] field;
    logic               spin;

    rxa_part_tournament u_tournament (
      .entry_valid    (candidate_valid[4*quad +: 4]),
      .entry_priority (candidate_priority[4*quad*PRIORITY_W +: 4*PRIORITY_W]),
      .order          (candidate_order[6*quad +: 6]),
      .winner         (winner),
      .best_valid     (first_valid[quad]),
      .best_priority  (first_priority[quad*PRIORITY_W +: PRIORITY_W])
    );

    always_comb begin
      field = '0;
      spin  = 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        field = field | ({FIELD_W{winner[entry]}} & candidate_field[(4*quad+entry)*FIELD_W +: FIELD_W]);
        spin  = spin  | (winner[entry] & candidate_spin[4*quad+entry]);
      end
    end

    assign first_lane[2*quad +: 2]              = {winner[3] | winner[2], winner[3] | winner[1]};
    assign first_field[quad*FIELD_W +: FIELD_W] = field;
    assign first_spin[quad]                     = spin;
  end

  // Level 2: two tournaments of four
  logic [1:0]              second_valid;
  logic [2*PRIORITY_W-1:0] second_priority;
  logic [7:0]              second_lane;
  logic [2*FIELD_W-1:0]    second_field;
  logic [1:0]              second_spin;

  for (genvar half = 0; half < 2; half++) begin : g_second
    logic [PRIORITY_W-1:0] priority0;
    logic [PRIORITY_W-1:0] priority1;
    logic [PRIORITY_W-1:0] priority2;
    logic [PRIORITY_W-1:0] priority3;
    logic [5:0]            order;
    logic [3:0]            winner;
    logic [1:0]            lane;
    logic [FIELD_W-1:0]    field;
    logic                  spin;

    assign priority0 = first_priority[(4*half+0)*PRIORITY_W +: PRIORITY_W];
    assign priority1 = first_priority[(4*half+1)*PRIORITY_W +: PRIORITY_W];
    assign priority2 = first_priority[(4*half+2)*PRIORITY_W +: PRIORITY_W];
    assign priority3 = first_priority[(4*half+3)*PRIORITY_W +: PRIORITY_W];
    assign order     = {priority2 >= priority3,
                        priority1 >= priority3,
                        priority1 >= priority2,
                        priority0 >= priority3,
                        priority0 >= priority2,
                        priority0 >= priority1};

    rxa_part_tournament u_tournament (
      .entry_valid    (first_valid[4*half +: 4]),
      .entry_priority (first_priority[4*half*PRIORITY_W +: 4*PRIORITY_W]),
      .order          (order),
      .winner         (winner),
      .best_valid     (second_valid[half]),
      .best_priority  (second_priority[half*PRIORITY_W +: PRIORITY_W])
    );

    always_comb begin
      lane  = '0;
      field = '0;
      spin  = 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        lane  = lane  | ({2{winner[entry]}} & first_lane[2*(4*half+entry) +: 2]);
        field = field | ({FIELD_W{winner[entry]}} & first_field[(4*half+entry)*FIELD_W +: FIELD_W]);
        spin  = spin  | (winner[entry] & first_spin[4*half+entry]);
      end
    end

    assign second_lane[4*half +: 4]              = {winner[3] | winner[2], winner[3] | winner[1], lane};
    assign second_field[half*FIELD_W +: FIELD_W] = field;
    assign second_spin[half]                     = spin;
  end

  // Running best of each replica
  logic [BEST_W-1:0]     best [PART_REPLICAS];
  logic                  best_valid;
  logic [PRIORITY_W-1:0] best_priority;
  logic [7:0]            best_index;
  logic [FIELD_W-1:0]    best_field;
  logic                  best_spin;

  assign {best_valid, best_priority, best_index, best_field, best_spin} = best[replica];

  // Level 3: merge with the running best
  // At group 0 and outside trial frames the stored best is left from an
  // earlier pass, so it is masked.
  logic                  keep_valid;
  logic [PRIORITY_W-1:0] low_priority;
  logic [PRIORITY_W-1:0] high_priority;
  logic                  keep_over_low;
  logic                  keep_over_high;
  logic                  low_over_high;
  logic                  take_best;
  logic                  take_low;
  logic                  take_high;

  assign keep_valid     = best_valid & trial & (group != 3'd0);
  assign low_priority   = second_priority[0 +: PRIORITY_W];
  assign high_priority  = second_priority[PRIORITY_W +: PRIORITY_W];
  assign keep_over_low  = keep_valid & (~second_valid[0] | (best_priority >= low_priority));
  assign keep_over_high = keep_valid & (~second_valid[1] | (best_priority >= high_priority));
  assign low_over_high  = second_valid[0] & (~second_valid[1] | (low_priority >= high_priority));
  assign take_best      =  keep_over_low &  keep_over_high;
  assign take_low       = ~keep_over_low &  low_over_high;
  assign take_high      = ~keep_over_high & ~low_over_high;

  logic                  merged_valid;
  logic [PRIORITY_W-1:0] merged_priority;
  logic [7:0]            merged_index;
  logic [FIELD_W-1:0]    merged_field;
  logic                  merged_spin;

  assign merged_valid    = keep_valid | (|second_valid);
  assign merged_priority = ({PRIORITY_W{take_best}} & best_priority)
                         | ({PRIORITY_W{take_low}}  & low_priority)
                         | ({PRIORITY_W{take_high}} & high_priority);
  assign merged_index    = take_best ? best_index
                         : take_high ? {group, 1'b1, second_lane[7:4]}
                         :             {group, 1'b0, second_lane[3:0]};
  assign merged_field    = ({FIELD_W{take_best}} & best_field)
                         | ({FIELD_W{take_low}}  & second_field[0 +: FIELD_W])
                         | ({FIELD_W{take_high}} & second_field[FIELD_W +: FIELD_W]);
  assign merged_spin     = (take_best & best_spin)
                         | (take_low  & second_spin[0])
                         | (take_high & second_spin[1]);

  for (genvar index = 0; index < PART_REPLICAS; index++) begin : g_best
    logic              gated_clk;
    logic [BEST_W-1:0] value_q;

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & trial & ~last_group & (replica == index[2:0])),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= {merged_valid, merged_priority, merged_index, merged_field, merged_spin};
    end

    assign best[index] = value_q;
  end

  // Request for the slot eight slots on
  // That slot belongs to the same replica, so after group 7 it needs the
  // first slice of the row just decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_row   <= '0;
      request_slice <= '0;
    end else begin
      request_valid <= advance & (last_group ? (merged_valid & trial) : pending);
      if (advance) begin
        request_row   <= last_group ? merged_index : flip_row;
        request_slice <= group + 3'd1;
      end
    end
  end

  // Decision at the end of group 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      step_done      <= 1'b0;
    end else begin
      decision_valid <= advance & last_group;
      step_done      <= advance & last_group & trial & (replica == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && last_group) begin
      decision_trial    <= trial;
      decision_flip     <= merged_valid & trial;
      decision_replica  <= replica;
      decision_row      <= merged_index;
      decision_spin     <= merged_spin;
      decision_field    <= merged_field;
      decision_exchange <= exchange;
      decision_parity   <= parity;
    end
  end

endmodule
