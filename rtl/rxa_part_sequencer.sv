// ============================================================================
// rxa_part_sequencer.sv : run control, frame counters, pipeline and freeze
// ============================================================================
module rxa_part_sequencer
  import rxa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [STEP_W-1:0]     steps,
  input  logic [INTERVAL_W-1:0] interval,
  input  logic                  lookup_valid,
  input  logic [7:0]            lookup_row,
  input  logic                  lookup_spin,
  input  logic                  slice_empty_next,
  input  logic                  set_missing_next,

  output logic                  busy,
  output logic                  run_start,
  output logic                  freeze,

  output logic                  read_valid,
  output logic [5:0]            read_slot,

  output logic                  update_valid,
  output logic [5:0]            update_slot,
  output logic                  update_trial,
  output logic                  update_pending,
  output logic [LANES-1:0]      update_own_lanes,
  output logic                  update_spin,
  output logic                  update_new_temperatures,

  output logic                  select_valid,
  output logic [5:0]            select_slot,
  output logic                  select_trial,
  output logic                  select_pending,
  output logic [7:0]            select_row,
  output logic                  select_exchange,
  output logic                  select_parity
);

  logic advance;
  logic read_advance;
  logic last_slot;

  assign advance      = ~freeze;
  assign read_advance = read_valid & advance;
  assign last_slot    = (read_slot == 6'd63);
  assign run_start    = start & ~busy;

  // Run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= run_start | (busy & (read_valid | update_valid | select_valid));
    end
  end

  // Frame of the read stage
  logic [STEP_W-1:0]     frame;
  logic                  frame_trial;
  logic                  frame_exchange;
  logic                  frame_exchange_before;
  logic                  frame_new_temperatures;
  logic                  event_parity;
  logic [INTERVAL_W-1:0] interval_left;
  logic [INTERVAL_W-1:0] interval_left_next;
  logic                  exchange_next;

  assign interval_left_next = (interval_left == 16'd1) ? interval : interval_left - 16'd1;
  assign exchange_next      = (interval != '0) & (interval_left_next == 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid             <= 1'b0;
      read_slot              <= '0;
      frame                  <= '0;
      frame_trial            <= 1'b0;
      frame_exchange         <= 1'b0;
      frame_exchange_before  <= 1'b0;
      frame_new_temperatures <= 1'b0;
      event_parity           <= 1'b0;
      interval_left          <= '0;
    end else if (run_start) begin
      read_valid             <= 1'b1;
      read_slot              <= '0;
      frame                  <= 24'd1;
      frame_trial            <= (steps != '0);
      frame_exchange         <= (interval == 16'd1);
      frame_exchange_before  <= 1'b0;
      frame_new_temperatures <= 1'b0;
      event_parity           <= (interval == 16'd1);
      interval_left          <= interval;
    end else if (read_advance) begin
      read_slot <= read_slot + 6'd1;
      if (last_slot) begin
        read_valid             <= frame_trial;
        frame                  <= frame + 24'd1;
        frame_trial            <= (frame < steps);
        frame_exchange         <= exchange_next;
        frame_exchange_before  <= frame_exchange;
        frame_new_temperatures <= frame_exchange_before & (frame < steps);
        interval_left          <= interval_left_next;
        if (exchange_next) begin
          event_parity <= ~event_parity;
        end
      end
    end
  end

  // Update stage
  logic update_valid_next;
  logic update_pending_next;
  logic update_new_temperatures_next;

  assign update_valid_next            = advance ? read_valid : update_valid;
  assign update_pending_next          = advance ? (read_valid & lookup_valid) : update_pending;
  assign update_new_temperatures_next = advance ? (read_valid & frame_new_temperatures & (read_slot == 6'd0))
                                                : update_new_temperatures;

  // Lane of the flipped spin
  logic             own_group;
  logic [LANES-1:0] own_lanes;

  assign own_group = read_valid & lookup_valid & (lookup_row[7:5] == read_slot[5:3]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_own
    assign own_lanes[lane] = own_group & (lookup_row[4:0] == lane[4:0]);
  end

  logic [7:0] update_row;
  logic       update_exchange;
  logic       update_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid            <= 1'b0;
      update_pending          <= 1'b0;
      update_new_temperatures <= 1'b0;
      update_slot             <= '0;
      update_trial            <= 1'b0;
      update_row              <= '0;
      update_own_lanes        <= '0;
      update_spin             <= 1'b0;
      update_exchange         <= 1'b0;
      update_parity           <= 1'b0;
    end else begin
      update_valid            <= update_valid_next;
      update_pending          <= update_pending_next;
      update_new_temperatures <= update_new_temperatures_next;
      if (advance) begin
        update_slot     <= read_slot;
        update_trial    <= frame_trial;
        update_row       <= lookup_row;
        update_own_lanes <= own_lanes;
        update_spin      <= lookup_spin;
        update_exchange <= frame_exchange;
        update_parity   <= event_parity;
      end
    end
  end

  // Selection stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid    <= 1'b0;
      select_slot     <= '0;
      select_trial    <= 1'b0;
      select_pending  <= 1'b0;
      select_row      <= '0;
      select_exchange <= 1'b0;
      select_parity   <= 1'b0;
    end else if (advance) begin
      select_valid    <= update_valid;
      select_slot     <= update_slot;
      select_trial    <= update_trial;
      select_pending  <= update_pending;
      select_row      <= update_row;
      select_exchange <= update_exchange;
      select_parity   <= update_parity;
    end
  end

  // Freeze
  // The freeze is computed from the next state of the update stage, so it
  // drives the pipeline enables and clock gates straight from a flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= update_valid_next
              & ((update_pending_next & slice_empty_next)
               | (update_new_temperatures_next & set_missing_next));
    end
  end

endmodule
