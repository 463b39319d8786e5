// ============================================================================
// rxa_coupling_store.sv : coupling banks, crossbar chain and slice registers
// ============================================================================
module rxa_coupling_store
  import rxa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_mode,

  // Arbiter
  input  logic [BANKS-1:0]                   arbiter_enable,
  input  logic [BANKS-1:0][7:0]              arbiter_address,
  input  logic [PARTITIONS-1:0]              deliver,
  input  logic [PARTITIONS-1:0][2:0]         deliver_bank,

  // Load and readout
  input  logic                               idle_valid,
  input  logic                               idle_write,
  input  logic [2:0]                         idle_bank,
  input  logic [7:0]                         idle_address,
  input  logic [SLICE_W-1:0]                 write_data,
  output logic                               readout_valid,
  output logic [SLICE_W-1:0]                 readout_data,

  // Slices to the partitions
  output logic [PARTITIONS-1:0]              slice_valid,
  output logic [PARTITIONS-1:0][SLICE_W-1:0] slice_data
);

  localparam int PAIRS = BANKS / 2;

  logic [BANKS-1:0]                          bank_enable;
  logic [BANKS-1:0]                          bank_write;
  logic [BANKS-1:0][7:0]                     bank_address;
  logic [BANKS-1:0][SLICE_W-1:0]             bank_data;
  logic [PAIRS-1:0][PARTITIONS-1:0][SLICE_W-1:0] chain_in;
  logic [PAIRS-1:0][PARTITIONS-1:0][SLICE_W-1:0] chain_out;
  logic [PARTITIONS-1:0][SLICE_W-1:0]        chain_end;
  logic [PARTITIONS-1:0]                     delivery_pending;
  logic                                      readout_pending;

  // ==========================================================================
  // Banks
  // ==========================================================================

  rxa_coupling_bank u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  rxa_coupling_bank u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  rxa_coupling_bank u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .addr       (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_data[2])
  );

  rxa_coupling_bank u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .addr       (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_data[3])
  );

  rxa_coupling_bank u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .addr       (bank_address[4]),
    .write_data (write_data),
    .read_data  (bank_data[4])
  );

  rxa_coupling_bank u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .addr       (bank_address[5]),
    .write_data (write_data),
    .read_data  (bank_data[5])
  );

  rxa_coupling_bank u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .addr       (bank_address[6]),
    .write_data (write_data),
    .read_data  (bank_data[6])
  );

  rxa_coupling_bank u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .addr       (bank_address[7]),
    .write_data (write_data),
    .read_data  (bank_data[7])
  );

  // ==========================================================================
  // Pair stages
  // ==========================================================================

  rxa_xbar_stage #(.PAIR(0)) u_pair0 (
    .clk             (clk),
    .rst             (rst),
    .arbiter_enable  (arbiter_enable[1:0]),
    .arbiter_address (arbiter_address[1:0]),
    .deliver         (deliver),
    .deliver_bank    (deliver_bank),
    .idle_valid      (idle_valid),
    .idle_write      (idle_write),
    .idle_bank       (idle_bank),
    .idle_address    (idle_address),
    .bank_enable     (bank_enable[1:0]),
    .bank_write      (bank_write[1:0]),
    .bank_address    (bank_address[1:0]),
    .bank_data       (bank_data[1:0]),
    .chain_in        (chain_in[0]),
    .chain_out       (chain_out[0])
  );

  rxa_xbar_stage #(.PAIR(1)) u_pair1 (
    .clk             (clk),
    .rst             (rst),
    .arbiter_enable  (arbiter_enable[3:2]),
    .arbiter_address (arbiter_address[3:2]),
    .deliver         (deliver),
    .deliver_bank    (deliver_bank),
    .idle_valid      (idle_valid),
    .idle_write      (idle_write),
    .idle_bank       (idle_bank),
    .idle_address    (idle_address),
    .bank_enable     (bank_enable[3:2]),
    .bank_write      (bank_write[3:2]),
    .bank_address    (bank_address[3:2]),
    .bank_data       (bank_data[3:2]),
    .chain_in        (chain_in[1]),
    .chain_out       (chain_out[1])
  );

  rxa_xbar_stage #(.PAIR(2)) u_pair2 (
    .clk             (clk),
    .rst             (rst),
    .arbiter_enable  (arbiter_enable[5:4]),
    .arbiter_address (arbiter_address[5:4]),
    .deliver         (deliver),
    .deliver_bank    (deliver_bank),
    .idle_valid      (idle_valid),
    .idle_write      (idle_write),
    .idle_bank       (idle_bank),
    .idle_address    (idle_address),
    .bank_enable     (bank_enable[5:4]),
    .bank_write      (bank_write[5:4]),
    .bank_address    (bank_address[5:4]),
    .bank_data       (bank_data[5:4]),
    .chain_in        (chain_in[2]),
    .chain_out       (chain_out[2])
  );

  rxa_xbar_stage #(.PAIR(3)) u_pair3 (
    .clk             (clk),
    .rst             (rst),
    .arbiter_enable  (arbiter_enable[7:6]),
    .arbiter_address (arbiter_address[7:6]),
    .deliver         (deliver),
    .deliver_bank    (deliver_bank),
    .idle_valid      (idle_valid),
    .idle_write      (idle_write),
    .idle_bank       (idle_bank),
    .idle_address    (idle_address),
    .bank_enable     (bank_enable[7:6]),
    .bank_write      (bank_write[7:6]),
    .bank_address    (bank_address[7:6]),
    .bank_data       (bank_data[7:6]),
    .chain_in        (chain_in[3]),
    .chain_out       (chain_out[3])
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  // West partitions (0 and 2) run from pair 3 to pair 0, east partitions
  // (1 and 3) from pair 0 to pair 3, so each chain ends at its partition.
  for (genvar q = 0; q < PARTITIONS; q++) begin : g_chain
    if (q % 2 == 0) begin : g_west
      for (genvar j = 0; j < PAIRS; j++) begin : g_link
        if (j == PAIRS - 1) begin : g_first
          assign chain_in[j][q] = '0;
        end else begin : g_next
          assign chain_in[j][q] = chain_out[j + 1][q];
        end
      end
      assign chain_end[q] = chain_out[0][q];
    end else begin : g_east
      for (genvar j = 0; j < PAIRS; j++) begin : g_link
        if (j == 0) begin : g_first
          assign chain_in[j][q] = '0;
        end else begin : g_next
          assign chain_in[j][q] = chain_out[j - 1][q];
        end
      end
      assign chain_end[q] = chain_out[PAIRS - 1][q];
    end
  end

  // ==========================================================================
  // Slice registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      delivery_pending <= '0;
      readout_pending  <= 1'b0;
      slice_valid      <= '0;
      readout_valid    <= 1'b0;
    end else begin
      delivery_pending <= deliver;
      readout_pending  <= idle_valid && !idle_write;
      slice_valid      <= delivery_pending;
      readout_valid    <= readout_pending;
    end
  end

  for (genvar q = 0; q < PARTITIONS; q++) begin : g_slice
    logic load;
    logic gated_clk;

    if (q == 0) begin : g_readout
      assign load = delivery_pending[q] || readout_pending;
    end else begin : g_plain
      assign load = delivery_pending[q];
    end

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (rst),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    logic [SLICE_W-1:0] slice;

    always_ff @(posedge gated_clk) begin
      slice <= chain_end[q];
    end

    assign slice_data[q] = slice;
  end

  assign readout_data = slice_data[0];

endmodule
