// ============================================================================
// rxa_xbar_stage.sv : bank pair access and slice chain stage
// ============================================================================
module rxa_xbar_stage
  import rxa_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                               clk,
  input  logic                               rst,

  // Arbiter reads on the two banks
  input  logic [1:0]                         arbiter_enable,
  input  logic [1:0][7:0]                    arbiter_address,
  input  logic [PARTITIONS-1:0]              deliver,
  input  logic [PARTITIONS-1:0][2:0]         deliver_bank,

  // Load and readout access while no run is active
  input  logic                               idle_valid,
  input  logic                               idle_write,
  input  logic [2:0]                         idle_bank,
  input  logic [7:0]                         idle_address,

  // Bank pins; the macro registers them itself
  output logic [1:0]                         bank_enable,
  output logic [1:0]                         bank_write,
  output logic [1:0][7:0]                    bank_address,
  input  logic [1:0][SLICE_W-1:0]            bank_data,

  // Slice chains, one per partition
  input  logic [PARTITIONS-1:0][SLICE_W-1:0] chain_in,
  output logic [PARTITIONS-1:0][SLICE_W-1:0] chain_out
);

  localparam logic [2:0] LOW_BANK  = 3'(2 * PAIR);
  localparam logic [2:0] HIGH_BANK = 3'(2 * PAIR + 1);

  logic                  idle_read;
  logic [PARTITIONS-1:0] hit_low;
  logic [PARTITIONS-1:0] hit_high;
  logic [PARTITIONS-1:0] select_low;
  logic [PARTITIONS-1:0] select_high;
  logic [PARTITIONS-1:0] select_pass;

  // Bank pins
  assign idle_read = idle_valid && !idle_write;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bank_enable[i]  = arbiter_enable[i] || (idle_valid && (idle_bank == 3'(2 * PAIR + i)));
      bank_write[i]   = idle_valid && idle_write && (idle_bank == 3'(2 * PAIR + i));
      bank_address[i] = idle_valid ? idle_address : arbiter_address[i];
    end
  end

  // Chain selects, registered with the bank address
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      hit_low[q]  = deliver[q] && (deliver_bank[q] == LOW_BANK);
      hit_high[q] = deliver[q] && (deliver_bank[q] == HIGH_BANK);
    end

    // A readout is delivered on partition 0's chain
    hit_low[0]  = hit_low[0] || (idle_read && (idle_bank == LOW_BANK));
    hit_high[0] = hit_high[0] || (idle_read && (idle_bank == HIGH_BANK));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_low  <= '0;
      select_high <= '0;
      select_pass <= '0;
    end else begin
      select_low  <= hit_low;
      select_high <= hit_high;
      select_pass <= ~(hit_low | hit_high);
    end
  end

  // One AND-OR level per stage, since the bank output to slice register
  // path is the tile's critical path.
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      chain_out[q] = ({SLICE_W{select_low[q]}} & bank_data[0])
                   | ({SLICE_W{select_high[q]}} & bank_data[1])
                   | ({SLICE_W{select_pass[q]}} & chain_in[q]);
    end
  end

endmodule
