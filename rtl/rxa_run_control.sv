// ============================================================================
// rxa_run_control.sv : run sequence, counters and the done event
// ============================================================================
module rxa_run_control
  import rxa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Control register strobes and settings
  input  logic                        start,
  input  logic                        stop,
  input  logic [STEP_W-1:0]           steps,
  input  logic [STEP_W-1:0]           stamp_step_a,
  input  logic [STEP_W-1:0]           stamp_step_b,

  // Streams, as they stood after the last cycle's beats
  input  logic                        streams_open,

  // Exchange unit
  output logic                        run_begin,
  output logic                        run_active,
  input  logic                        run_prepared,
  output logic [STEP_W-1:0]           completed_steps,

  // Partitions
  output logic                        ctl_start,
  output logic [STEP_W-1:0]           effective_steps,
  input  logic [PARTITIONS-1:0]       part_busy,
  input  logic [PARTITIONS-1:0]       part_step_done,
  input  logic [PARTITIONS-1:0]       part_stall,

  // Status and counters
  output logic                        running,
  output logic                        start_pending,
  output logic                        accept_any,
  output logic                        accept_open,
  output logic                        done,
  output logic [31:0]                 step_count,
  output logic [31:0]                 stall_cycles,
  output logic [31:0]                 run_cycles,
  output logic [31:0]                 stamp_a,
  output logic [31:0]                 stamp_b,

  // Done event, four-phase into the fabric domain
  output logic                        done_request,
  input  logic                        done_acknowledge
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    PREPARE,
    RUN
  } state_t;

  state_t                       state;
  state_t                       state_next;
  logic                         start_q;
  logic                         stop_q;
  logic                         begin_now;
  logic                         run_end;
  logic [PARTITIONS-1:0]        busy_q;
  logic [PARTITIONS-1:0]        step_done_q;
  logic [PARTITIONS-1:0]        stall_q;
  logic [PARTITIONS-1:0]        seen_busy;
  logic [PARTITIONS-1:0][STEP_W-1:0] part_steps;
  logic [PARTITIONS-1:0]        part_room;
  logic [1:0][STEP_W-1:0]       pair_fewest;
  logic [1:0][STEP_W-1:0]       pair_most;
  logic [STEP_W-1:0]            fewest_steps;
  logic [STEP_W-1:0]            most_steps;
  logic [STEP_W:0]              stop_steps;
  logic                         stamp_a_taken;
  logic                         stamp_b_taken;
  logic [2:0]                   stalls_now;
  logic [2:0]                   stalls_q;
  logic                         done_pending;
  logic                         done_acknowledge_sync;

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  // START and STOP are acted on one cycle after their strobe, against the
  // streams as they stood after the strobe's cycle. A beat taken in the
  // strobe's cycle therefore counts as before the START.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      stop_q  <= 1'b0;
    end else begin
      start_q <= start;
      stop_q  <= stop;
    end
  end

  // STOP is taken before START when both come in one access, so STOP then
  // START while pending starts again from the idle rules.
  always_comb begin
    state_next = state;
    begin_now  = 1'b0;
    case (state)
      IDLE: begin
        if (start_q) begin
          if (streams_open) begin
            state_next = PENDING;
          end else begin
            state_next = PREPARE;
            begin_now  = 1'b1;
          end
        end
      end

      PENDING: begin
        if (stop_q && !start_q) begin
          state_next = IDLE;
        end else if (!streams_open) begin
          state_next = PREPARE;
          begin_now  = 1'b1;
        end
      end

      PREPARE: begin
        if (run_prepared) begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (run_end) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign run_end = (&seen_busy) && !(|busy_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      run_begin <= 1'b0;
      ctl_start <= 1'b0;
    end else begin
      state     <= state_next;
      run_begin <= begin_now;
      ctl_start <= (state == PREPARE) && run_prepared;
    end
  end

  assign running       = (state == PREPARE) || (state == RUN);
  assign run_active    = running;
  assign start_pending = (state == PENDING);

  // Input acceptance after this cycle, as the run sequence will stand once
  // this cycle's strobes are taken: accept_any when it is idle, accept_open
  // when it is idle or pending only while a packet is open.
  always_comb begin
    accept_any  = 1'b0;
    accept_open = 1'b0;
    case (state_next)
      IDLE: begin
        accept_any  = !start;
        accept_open = start;
      end
      PENDING: begin
        accept_any  = stop && !start;
        accept_open = !(stop && !start);
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Partition status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q      <= '0;
      step_done_q <= '0;
      stall_q     <= '0;
    end else begin
      busy_q      <= part_busy;
      step_done_q <= part_step_done;
      stall_q     <= part_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_begin) begin
      seen_busy <= '0;
    end else if (state == RUN) begin
      seen_busy <= seen_busy | busy_q;
    end
  end

  // Completed steps of each partition, held at the effective length. The
  // compare is registered, since steps are at least 64 cycles apart and a
  // stop never sets the length below a partition's count.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PARTITIONS; q++) begin
      part_room[q] <= (part_steps[q] < effective_steps);
      if (rst || run_begin) begin
        part_steps[q] <= '0;
      end else if (step_done_q[q] && part_room[q]) begin
        part_steps[q] <= part_steps[q] + STEP_W'(1);
      end
    end
  end

  // Fewest and most steps, in two registered levels. A step lasts at least
  // 64 cycles, so the two cycles of delay leave them at most one step behind.
  // A run begins with every level at 0 and the stop length at 2, so that no
  // level carries the previous run's counts into the new one.
  always_ff @(posedge clk) begin
    if (rst || run_begin) begin
      pair_fewest  <= '0;
      pair_most    <= '0;
      fewest_steps <= '0;
      most_steps   <= '0;
      stop_steps   <= (STEP_W + 1)'(2);
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (part_steps[2 * j] < part_steps[2 * j + 1]) begin
          pair_fewest[j] <= part_steps[2 * j];
          pair_most[j]   <= part_steps[2 * j + 1];
        end else begin
          pair_fewest[j] <= part_steps[2 * j + 1];
          pair_most[j]   <= part_steps[2 * j];
        end
      end
      fewest_steps <= (pair_fewest[0] < pair_fewest[1]) ? pair_fewest[0] : pair_fewest[1];
      most_steps   <= (pair_most[0] > pair_most[1]) ? pair_most[0] : pair_most[1];
      stop_steps   <= {1'b0, most_steps} + (STEP_W + 1)'(2);
    end
  end

  assign completed_steps = most_steps;

  // Effective run length. A stop takes the delayed most steps, so every
  // partition can still reach the new length. A stop in the cycle that
  // begins a run takes that run's first length, min(STEPS, 2).
  always_ff @(posedge clk) begin
    if (rst) begin
      effective_steps <= '0;
    end else if (run_begin) begin
      if (stop_q && (steps > STEP_W'(2))) begin
        effective_steps <= STEP_W'(2);
      end else begin
        effective_steps <= steps;
      end
    end else if (stop_q && running && (stop_steps < {1'b0, effective_steps})) begin
      effective_steps <= stop_steps[STEP_W-1:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_comb begin
    stalls_now = '0;
    for (int q = 0; q < PARTITIONS; q++) begin
      stalls_now = stalls_now + 3'(stall_q[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stalls_q <= '0;
    end else begin
      stalls_q <= stalls_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || run_begin) begin
      step_count   <= '0;
      stall_cycles <= '0;
      run_cycles   <= '0;
    end else if (state == RUN) begin
      step_count   <= 32'(fewest_steps);
      stall_cycles <= stall_cycles + 32'(stalls_q);
      run_cycles   <= run_cycles + 32'd1;
    end
  end

  // Stamps take RUN_CYCLES in the cycle in which STEP_COUNT reaches the step
  always_ff @(posedge clk) begin
    if (rst || run_begin) begin
      stamp_a       <= '0;
      stamp_b       <= '0;
      stamp_a_taken <= 1'b0;
      stamp_b_taken <= 1'b0;
    end else if (state == RUN) begin
      if (!stamp_a_taken && (step_count == 32'(stamp_step_a))) begin
        stamp_a       <= run_cycles;
        stamp_a_taken <= 1'b1;
      end
      if (!stamp_b_taken && (step_count == 32'(stamp_step_b))) begin
        stamp_b       <= run_cycles;
        stamp_b_taken <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Done
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || run_begin) begin
      done <= 1'b0;
    end else if ((state == RUN) && run_end) begin
      done <= 1'b1;
    end
  end

  rxa_sync u_done_acknowledge_sync (
    .clk      (clk),
    .rst_n    (!rst),
    .async_in (done_acknowledge),
    .sync_out (done_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
      done_request <= 1'b0;
    end else begin
      if ((state == RUN) && run_end) begin
        done_pending <= 1'b1;
      end else if (done_pending && !done_request && !done_acknowledge_sync) begin
        done_pending <= 1'b0;
      end

      if (done_pending && !done_request && !done_acknowledge_sync) begin
        done_request <= 1'b1;
      end else if (done_request && done_acknowledge_sync) begin
        done_request <= 1'b0;
      end
    end
  end

endmodule
