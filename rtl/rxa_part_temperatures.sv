// ============================================================================
// rxa_part_temperatures.sv : current and pending replica temperatures
// ============================================================================
module rxa_part_temperatures
  import rxa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              busy,
  input  logic              run_start,
  input  logic              beat_valid,
  input  logic [2:0]        beat_replica,
  input  logic [TEMP_W-1:0] beat_value,
  input  logic              beat_last,
  input  logic              apply,
  input  logic              trial_apply,
  input  logic [2:0]        trial_replica,
  output logic [TEMP_W-1:0] trial_temperature,
  input  logic [2:0]        read_replica,
  output logic [TEMP_W-1:0] read_temperature,
  output logic              set_missing,
  output logic              set_missing_next
);

  logic       idle_beat;
  logic       run_beat;
  logic [1:0] pending_valid;
  logic [1:0] pending_valid_next;
  logic       fill_parity;
  logic       fill_parity_next;
  logic       apply_parity;
  logic       apply_parity_next;

  assign idle_beat = beat_valid & ~busy;
  assign run_beat  = beat_valid & busy;

  // Pending sets, one for each event parity
  logic [TEMP_W-1:0] pending [2][PART_REPLICAS];

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar replica = 0; replica < PART_REPLICAS; replica++) begin : g_replica
      logic              gated_clk;
      logic [TEMP_W-1:0] value_q;

      rxa_clock_gate u_gate (
        .clk       (clk),
        .enable    (run_beat & (fill_parity == parity[0]) & (beat_replica == replica[2:0])),
        .reset     (~rst_n),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value_q <= beat_value;
      end

      assign pending[parity][replica] = value_q;
    end
  end

  // Current temperatures
  logic [TEMP_W-1:0] current [PART_REPLICAS];

  for (genvar replica = 0; replica < PART_REPLICAS; replica++) begin : g_current
    logic              gated_clk;
    logic [TEMP_W-1:0] value_q;

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (apply | (idle_beat & (beat_replica == replica[2:0]))),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (apply) begin
        value_q <= pending[apply_parity][replica];
      end else begin
        value_q <= beat_value;
      end
    end

    assign current[replica] = value_q;
  end

  assign trial_temperature = trial_apply ? pending[apply_parity][0] : current[trial_replica];
  assign read_temperature  = current[read_replica];

  // Set bookkeeping
  always_comb begin
    pending_valid_next = pending_valid;
    fill_parity_next   = fill_parity;
    apply_parity_next  = apply_parity;
    if (run_start) begin
      pending_valid_next = '0;
      fill_parity_next   = 1'b1;
      apply_parity_next  = 1'b1;
    end else begin
      if (run_beat && beat_last) begin
        pending_valid_next[fill_parity] = 1'b1;
        fill_parity_next                = ~fill_parity;
      end
      if (apply) begin
        pending_valid_next[apply_parity] = 1'b0;
        apply_parity_next                = ~apply_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      fill_parity   <= 1'b1;
      apply_parity  <= 1'b1;
    end else begin
      pending_valid <= pending_valid_next;
      fill_parity   <= fill_parity_next;
      apply_parity  <= apply_parity_next;
    end
  end

  assign set_missing      = ~pending_valid[apply_parity];
  assign set_missing_next = ~pending_valid_next[apply_parity_next];

endmodule
