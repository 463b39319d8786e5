// ============================================================================
// rxa_part_replicas.sv : flip table, energies and step counts of eight replicas
// ============================================================================
module rxa_part_replicas
  import rxa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                decision_valid,
  input  logic                decision_trial,
  input  logic                decision_flip,
  input  logic [2:0]          decision_replica,
  input  logic [7:0]          decision_row,
  input  logic                decision_spin,
  input  logic [FIELD_W-1:0]  decision_field,
  input  logic                decision_exchange,
  input  logic                decision_parity,

  input  logic                register_write,
  input  logic [2:0]          register_replica,
  input  logic [1:0]          register_index,
  input  logic [ENERGY_W-1:0] register_data,
  output logic [ENERGY_W-1:0] read_energy,
  output logic [STEP_W-1:0]   read_step,

  input  logic [2:0]          lookup_replica,
  output logic                lookup_valid,
  output logic [7:0]          lookup_row,
  output logic                lookup_spin,

  output logic                exchange_valid,
  output logic [2:0]          exchange_replica,
  output logic                exchange_parity,
  output logic [ENERGY_W-1:0] exchange_energy
);

  logic write_energy;
  logic write_step;

  assign write_energy = register_write & (register_index == 2'd0);
  assign write_step   = register_write & (register_index == 2'd1);

  logic                flip_valid [PART_REPLICAS];
  logic [7:0]          flip_row   [PART_REPLICAS];
  logic                flip_spin  [PART_REPLICAS];
  logic [ENERGY_W-1:0] energy     [PART_REPLICAS];
  logic [STEP_W-1:0]   step_count [PART_REPLICAS];

  // Energy change 2 s_k h_k and the next step count
  logic [ENERGY_W-1:0] twice_field;
  logic [ENERGY_W-1:0] change;
  logic [ENERGY_W-1:0] energy_after;
  logic [STEP_W-1:0]   step_after;

  assign twice_field  = {{(ENERGY_W-FIELD_W-1){decision_field[FIELD_W-1]}}, decision_field, 1'b0};
  assign change       = !decision_flip ? '0
                      : decision_spin  ? (~twice_field + 1'b1)
                      :                  twice_field;
  assign energy_after = energy[decision_replica] + change;
  assign step_after   = step_count[decision_replica] + 1'b1;

  // Replica banks
  // A write of the energy loads a new state, so it also clears the pending
  // flip of that replica.
  for (genvar replica = 0; replica < PART_REPLICAS; replica++) begin : g_replica
    logic                this_decision;
    logic                this_register;
    logic                flip_clk;
    logic                energy_clk;
    logic                step_clk;
    logic                flip_valid_q;
    logic [7:0]          flip_row_q;
    logic                flip_spin_q;
    logic [ENERGY_W-1:0] energy_q;
    logic [STEP_W-1:0]   step_q;

    assign this_decision = decision_valid & (decision_replica == replica[2:0]);
    assign this_register = register_replica == replica[2:0];

    rxa_clock_gate u_flip_gate (
      .clk       (clk),
      .enable    (this_decision | (write_energy & this_register)),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (flip_clk)
    );

    rxa_clock_gate u_energy_gate (
      .clk       (clk),
      .enable    ((this_decision & decision_flip) | (write_energy & this_register)),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (energy_clk)
    );

    rxa_clock_gate u_step_gate (
      .clk       (clk),
      .enable    ((this_decision & decision_trial) | (write_step & this_register)),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (step_clk)
    );

    always_ff @(posedge flip_clk) begin
      if (!rst_n || write_energy) begin
        flip_valid_q <= 1'b0;
      end else begin
        flip_valid_q <= decision_flip;
      end
      flip_row_q  <= decision_row;
      flip_spin_q <= ~decision_spin;
    end

    always_ff @(posedge energy_clk) begin
      if (!rst_n) begin
        energy_q <= '0;
      end else if (write_energy) begin
        energy_q <= register_data;
      end else begin
        energy_q <= energy_after;
      end
    end

    always_ff @(posedge step_clk) begin
      if (!rst_n) begin
        step_q <= '0;
      end else if (write_step) begin
        step_q <= register_data;
      end else begin
        step_q <= step_after;
      end
    end

    assign flip_valid[replica] = flip_valid_q;
    assign flip_row[replica]   = flip_row_q;
    assign flip_spin[replica]  = flip_spin_q;
    assign energy[replica]     = energy_q;
    assign step_count[replica] = step_q;
  end

  // Lookups
  assign lookup_valid = flip_valid[lookup_replica];
  assign lookup_row   = flip_row[lookup_replica];
  assign lookup_spin  = flip_spin[lookup_replica];
  assign read_energy  = energy[register_replica];
  assign read_step    = step_count[register_replica];

  // Energies at exchange steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_valid   <= 1'b0;
      exchange_replica <= '0;
      exchange_parity  <= 1'b0;
      exchange_energy  <= '0;
    end else begin
      exchange_valid <= decision_valid & decision_trial & decision_exchange;
      if (decision_valid && decision_trial && decision_exchange) begin
        exchange_replica <= decision_replica;
        exchange_parity  <= decision_parity;
        exchange_energy  <= energy_after;
      end
    end
  end

endmodule
