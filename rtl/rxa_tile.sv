// ============================================================================
// rxa_tile.sv : replica-exchange annealer tile top level
// ============================================================================
module rxa_tile
  import rxa_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Load stream
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [BEAT_W-1:0]           in_data,
  input  logic                        in_last,

  // Readout stream
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [BEAT_W-1:0]           out_data,
  output logic                        out_last,

  // AHB-Lite
  input  logic                        fab_clk,
  input  logic                        fab_rst_n,
  input  logic                        fab_hsel,
  input  logic [11:0]                 fab_haddr,
  input  logic [1:0]                  fab_htrans,
  input  logic                        fab_hwrite,
  input  logic [2:0]                  fab_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  fab_hburst,
  input  logic [3:0]                  fab_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 fab_hwdata,
  input  logic                        fab_hready,
  output logic                        fab_hreadyout,
  output logic [31:0]                 fab_hrdata,
  output logic                        fab_hresp,
  output logic                        fab_irq,

  // Test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic fab_rst;

  rxa_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  rxa_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .sync_rst_n  (fab_rst_sync_n)
  );

  assign fab_rst = !fab_rst_sync_n;

  // Each unit takes its own register of the synchronised core reset, one
  // cycle later, so no single net carries the reset across the tile. The
  // registers are kept, since synthesis would otherwise merge them into one.
  localparam int UNITS = 8;

  logic [UNITS-1:0] unit_rst;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      unit_rst[u] <= !core_rst_sync_n;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        request;
  logic [9:0]  request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        done_request;
  logic        done_acknowledge;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_done;
  logic        access_error;

  rxa_ahb_slave u_ahb_slave (
    .clk              (fab_clk),
    .rst              (fab_rst),
    .hsel             (fab_hsel),
    .haddr            (fab_haddr),
    .htrans           (fab_htrans),
    .hwrite           (fab_hwrite),
    .hsize            (fab_hsize),
    .hwdata           (fab_hwdata),
    .hready           (fab_hready),
    .hreadyout        (fab_hreadyout),
    .hrdata           (fab_hrdata),
    .hresp            (fab_hresp),
    .irq              (fab_irq),
    .core_ready       (core_rst_n),
    .request          (request),
    .request_word     (request_word),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .done_request     (done_request),
    .done_acknowledge (done_acknowledge)
  );

  rxa_reg_bridge u_reg_bridge (
    .clk            (core_clk),
    .rst            (unit_rst[0]),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // ==========================================================================
  // Registers and run control
  // ==========================================================================

  logic                        start;
  logic                        stop;
  logic [STEP_W-1:0]           steps;
  logic [INTERVAL_W-1:0]       interval;
  logic [31:0]                 exchange_seed;
  logic [PARTITIONS-1:0][31:0] trial_seed;
  logic [STEP_W-1:0]           stamp_step_a;
  logic [STEP_W-1:0]           stamp_step_b;
  logic                        table_write;
  logic [1:0]                  table_select;
  logic [4:0]                  table_index;
  logic [15:0]                 table_data;
  logic [TEMP_W-1:0]           ladder_t_value;
  logic [BETA_W-1:0]           ladder_b_value;
  logic [4:0]                  map_value;
  logic                        running;
  logic                        start_pending;
  logic                        accept_any;
  logic                        accept_open;
  logic                        done;
  logic                        read_open;
  logic                        read_open_next;
  logic                        packet_open;
  logic                        packet_error;
  logic [31:0]                 step_count;
  logic [31:0]                 stall_cycles;
  logic [31:0]                 run_cycles;
  logic [31:0]                 swaps;
  logic [31:0]                 stamp_a;
  logic [31:0]                 stamp_b;
  logic                        run_begin;
  logic                        run_active;
  logic                        run_prepared;
  logic [STEP_W-1:0]           completed_steps;
  logic                        ctl_start;
  logic [STEP_W-1:0]           effective_steps;
  logic [PARTITIONS-1:0]       ctl_busy;
  logic [PARTITIONS-1:0]       ctl_step_done;
  logic [PARTITIONS-1:0]       ctl_stall;

  rxa_registers u_registers (
    .clk              (core_clk),
    .rst              (unit_rst[1]),
    .test_mode        (test_mode),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .start            (start),
    .stop             (stop),
    .steps            (steps),
    .interval         (interval),
    .exchange_seed    (exchange_seed),
    .trial_seed       (trial_seed),
    .stamp_step_a     (stamp_step_a),
    .stamp_step_b     (stamp_step_b),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_data       (table_data),
    .ladder_t_value   (ladder_t_value),
    .ladder_b_value   (ladder_b_value),
    .map_value        (map_value),
    .running          (running),
    .start_pending    (start_pending),
    .done             (done),
    .read_open        (read_open),
    .in_packet        (packet_open),
    .packet_error_set (packet_error),
    .step_count       (step_count),
    .stall_cycles     (stall_cycles),
    .run_cycles       (run_cycles),
    .swaps            (swaps),
    .stamp_a          (stamp_a),
    .stamp_b          (stamp_b)
  );

  rxa_run_control u_run_control (
    .clk               (core_clk),
    .rst               (unit_rst[2]),
    .start             (start),
    .stop              (stop),
    .steps             (steps),
    .stamp_step_a      (stamp_step_a),
    .stamp_step_b      (stamp_step_b),
    .streams_open      (packet_open || read_open),
    .run_begin         (run_begin),
    .run_active        (run_active),
    .run_prepared      (run_prepared),
    .completed_steps   (completed_steps),
    .ctl_start         (ctl_start),
    .effective_steps   (effective_steps),
    .part_busy         (ctl_busy),
    .part_step_done    (ctl_step_done),
    .part_stall        (ctl_stall),
    .running           (running),
    .start_pending     (start_pending),
    .accept_any        (accept_any),
    .accept_open       (accept_open),
    .done              (done),
    .step_count        (step_count),
    .stall_cycles      (stall_cycles),
    .run_cycles        (run_cycles),
    .stamp_a           (stamp_a),
    .stamp_b           (stamp_b),
    .done_request      (done_request),
    .done_acknowledge  (done_acknowledge)
  );

  // ==========================================================================
  // Exchange
  // ==========================================================================

  logic [PARTITIONS-1:0]               xchg_energy_valid;
  logic [PARTITIONS-1:0][2:0]          xchg_energy_replica;
  logic [PARTITIONS-1:0]               xchg_energy_parity;
  logic [PARTITIONS-1:0][ENERGY_W-1:0] xchg_energy_value;
  logic                                xchg_temp_valid;
  logic [2:0]                          xchg_temp_replica;
  logic                                xchg_temp_last;
  logic [PARTITIONS-1:0][TEMP_W-1:0]   xchg_temp_value;
  logic [4:0]                          query_replica;
  logic [4:0]                          query_position;
  logic                                positions_ready;

  rxa_exchange u_exchange (
    .clk             (core_clk),
    .rst             (unit_rst[3]),
    .test_mode       (test_mode),
    .host_write      (table_write),
    .host_table      (table_select),
    .host_index      (table_index),
    .host_data       (table_data),
    .host_ladder_t   (ladder_t_value),
    .host_ladder_b   (ladder_b_value),
    .host_replica    (map_value),
    .run_begin       (run_begin),
    .run_active      (run_active),
    .run_prepared    (run_prepared),
    .effective_steps (effective_steps),
    .completed_steps (completed_steps),
    .interval        (interval),
    .seed            (exchange_seed),
    .swaps           (swaps),
    .energy_valid    (xchg_energy_valid),
    .energy_replica  (xchg_energy_replica),
    .energy_parity   (xchg_energy_parity),
    .energy_value    (xchg_energy_value),
    .temp_valid      (xchg_temp_valid),
    .temp_replica    (xchg_temp_replica),
    .temp_last       (xchg_temp_last),
    .temp_value      (xchg_temp_value),
    .query_replica   (query_replica),
    .query_position  (query_position),
    .positions_ready (positions_ready)
  );

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic                              command_taken;
  logic                              command_valid;
  logic                              command_replica;
  logic [7:0]                        command_index;
  logic                              bank_write_valid;
  logic [2:0]                        bank_write_bank;
  logic [7:0]                        bank_write_address;
  logic [PARTITIONS-1:0]             mem_write_valid;
  logic                              mem_write_any;
  logic                              mem_write_sel;
  logic [7:0]                        mem_write_address;
  logic [BEAT_W-1:0]                 write_data;
  logic                              bank_read_valid;
  logic [2:0]                        bank_read_bank;
  logic [7:0]                        bank_read_address;
  logic                              readout_valid;
  logic [SLICE_W-1:0]                readout_data;
  logic [PARTITIONS-1:0]             mem_read_valid;
  logic                              mem_read_sel;
  logic [7:0]                        mem_read_address;
  logic [PARTITIONS-1:0]             mem_valid;
  logic                              mem_sel;
  logic [7:0]                        mem_addr;
  logic [PARTITIONS-1:0]             mem_rvalid;
  logic [PARTITIONS-1:0][BEAT_W-1:0] mem_rdata;

  rxa_stream_in u_stream_in (
    .clk                (core_clk),
    .rst                (unit_rst[4]),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_last            (in_last),
    .accept_any         (accept_any),
    .accept_open        (accept_open),
    .read_open_next     (read_open_next),
    .packet_open        (packet_open),
    .packet_error       (packet_error),
    .command_taken      (command_taken),
    .command_valid      (command_valid),
    .command_replica    (command_replica),
    .command_index      (command_index),
    .bank_write_valid   (bank_write_valid),
    .bank_write_bank    (bank_write_bank),
    .bank_write_address (bank_write_address),
    .mem_write_valid    (mem_write_valid),
    .mem_write_any      (mem_write_any),
    .mem_write_sel      (mem_write_sel),
    .mem_write_address  (mem_write_address),
    .write_data         (write_data)
  );

  rxa_stream_out u_stream_out (
    .clk               (core_clk),
    .rst               (unit_rst[5]),
    .test_mode         (test_mode),
    .command_taken     (command_taken),
    .command_valid     (command_valid),
    .command_replica   (command_replica),
    .command_index     (command_index),
    .read_open         (read_open),
    .read_open_next    (read_open_next),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .bank_read_valid   (bank_read_valid),
    .bank_read_bank    (bank_read_bank),
    .bank_read_address (bank_read_address),
    .readout_valid     (readout_valid),
    .readout_data      (readout_data),
    .mem_read_valid    (mem_read_valid),
    .mem_read_sel      (mem_read_sel),
    .mem_read_address  (mem_read_address),
    .mem_rvalid        (mem_rvalid),
    .mem_rdata         (mem_rdata),
    .query_replica     (query_replica),
    .query_position    (query_position),
    .positions_ready   (positions_ready)
  );

  // Loads and readouts never overlap, so the two command sets are merged
  assign mem_valid = mem_write_valid | mem_read_valid;
  assign mem_sel   = mem_write_any ? mem_write_sel : mem_read_sel;
  assign mem_addr  = mem_write_any ? mem_write_address : mem_read_address;

  // ==========================================================================
  // Row loop
  // ==========================================================================

  logic [PARTITIONS-1:0]              row_req_valid;
  logic [PARTITIONS-1:0][7:0]         row_req_row;
  logic [PARTITIONS-1:0][2:0]         row_req_slice;
  logic [PARTITIONS-1:0]              row_slice_valid;
  logic [PARTITIONS-1:0][SLICE_W-1:0] row_slice_data;
  logic [BANKS-1:0]                   arbiter_enable;
  logic [BANKS-1:0][7:0]              arbiter_address;
  logic [PARTITIONS-1:0]              deliver;
  logic [PARTITIONS-1:0][2:0]         deliver_bank;

  rxa_arbiter u_arbiter (
    .clk           (core_clk),
    .rst           (unit_rst[6]),
    .request_valid (row_req_valid),
    .request_row   (row_req_row),
    .request_slice (row_req_slice),
    .bank_enable   (arbiter_enable),
    .bank_address  (arbiter_address),
    .deliver       (deliver),
    .deliver_bank  (deliver_bank)
  );

  rxa_coupling_store u_store (
    .clk             (core_clk),
    .rst             (unit_rst[7]),
    .test_mode       (test_mode),
    .arbiter_enable  (arbiter_enable),
    .arbiter_address (arbiter_address),
    .deliver         (deliver),
    .deliver_bank    (deliver_bank),
    .idle_valid      (bank_write_valid || bank_read_valid),
    .idle_write      (bank_write_valid),
    .idle_bank       (bank_write_valid ? bank_write_bank : bank_read_bank),
    .idle_address    (bank_write_valid ? bank_write_address : bank_read_address),
    .write_data      (write_data),
    .readout_valid   (readout_valid),
    .readout_data    (readout_data),
    .slice_valid     (row_slice_valid),
    .slice_data      (row_slice_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  rxa_partition u_part0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .row_req_valid       (row_req_valid[0]),
    .row_req_row         (row_req_row[0]),
    .row_req_slice       (row_req_slice[0]),
    .row_slice_valid     (row_slice_valid[0]),
    .row_slice_data      (row_slice_data[0]),
    .mem_valid           (mem_valid[0]),
    .mem_write           (mem_write_any),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_wdata           (write_data),
    .mem_rvalid          (mem_rvalid[0]),
    .mem_rdata           (mem_rdata[0]),
    .xchg_energy_valid   (xchg_energy_valid[0]),
    .xchg_energy_replica (xchg_energy_replica[0]),
    .xchg_energy_parity  (xchg_energy_parity[0]),
    .xchg_energy_value   (xchg_energy_value[0]),
    .xchg_temp_valid     (xchg_temp_valid),
    .xchg_temp_replica   (xchg_temp_replica),
    .xchg_temp_value     (xchg_temp_value[0]),
    .xchg_temp_last      (xchg_temp_last),
    .ctl_start           (ctl_start),
    .ctl_seed            (trial_seed[0]),
    .ctl_steps           (effective_steps),
    .ctl_interval        (interval),
    .ctl_busy            (ctl_busy[0]),
    .ctl_step_done       (ctl_step_done[0]),
    .ctl_stall           (ctl_stall[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:0]),
    .scan_out            (scan_out[5:0])
  );

  rxa_partition u_part1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .row_req_valid       (row_req_valid[1]),
    .row_req_row         (row_req_row[1]),
    .row_req_slice       (row_req_slice[1]),
    .row_slice_valid     (row_slice_valid[1]),
    .row_slice_data      (row_slice_data[1]),
    .mem_valid           (mem_valid[1]),
    .mem_write           (mem_write_any),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_wdata           (write_data),
    .mem_rvalid          (mem_rvalid[1]),
    .mem_rdata           (mem_rdata[1]),
    .xchg_energy_valid   (xchg_energy_valid[1]),
    .xchg_energy_replica (xchg_energy_replica[1]),
    .xchg_energy_parity  (xchg_energy_parity[1]),
    .xchg_energy_value   (xchg_energy_value[1]),
    .xchg_temp_valid     (xchg_temp_valid),
    .xchg_temp_replica   (xchg_temp_replica),
    .xchg_temp_value     (xchg_temp_value[1]),
    .xchg_temp_last      (xchg_temp_last),
    .ctl_start           (ctl_start),
    .ctl_seed            (trial_seed[1]),
    .ctl_steps           (effective_steps),
    .ctl_interval        (interval),
    .ctl_busy            (ctl_busy[1]),
    .ctl_step_done       (ctl_step_done[1]),
    .ctl_stall           (ctl_stall[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:6]),
    .scan_out            (scan_out[11:6])
  );

  rxa_partition u_part2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .row_req_valid       (row_req_valid[2]),
    .row_req_row         (row_req_row[2]),
    .row_req_slice       (row_req_slice[2]),
    .row_slice_valid     (row_slice_valid[2]),
    .row_slice_data      (row_slice_data[2]),
    .mem_valid           (mem_valid[2]),
    .mem_write           (mem_write_any),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_wdata           (write_data),
    .mem_rvalid          (mem_rvalid[2]),
    .mem_rdata           (mem_rdata[2]),
    .xchg_energy_valid   (xchg_energy_valid[2]),
    .xchg_energy_replica (xchg_energy_replica[2]),
    .xchg_energy_parity  (xchg_energy_parity[2]),
    .xchg_energy_value   (xchg_energy_value[2]),
    .xchg_temp_valid     (xchg_temp_valid),
    .xchg_temp_replica   (xchg_temp_replica),
    .xchg_temp_value     (xchg_temp_value[2]),
    .xchg_temp_last      (xchg_temp_last),
    .ctl_start           (ctl_start),
    .ctl_seed            (trial_seed[2]),
    .ctl_steps           (effective_steps),
    .ctl_interval        (interval),
    .ctl_busy            (ctl_busy[2]),
    .ctl_step_done       (ctl_step_done[2]),
    .ctl_stall           (ctl_stall[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[17:12]),
    .scan_out            (scan_out[17:12])
  );

  rxa_partition u_part3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .row_req_valid       (row_req_valid[3]),
    .row_req_row         (row_req_row[3]),
    .row_req_slice       (row_req_slice[3]),
    .row_slice_valid     (row_slice_valid[3]),
    .row_slice_data      (row_slice_data[3]),
    .mem_valid           (mem_valid[3]),
    .mem_write           (mem_write_any),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_wdata           (write_data),
    .mem_rvalid          (mem_rvalid[3]),
    .mem_rdata           (mem_rdata[3]),
    .xchg_energy_valid   (xchg_energy_valid[3]),
    .xchg_energy_replica (xchg_energy_replica[3]),
    .xchg_energy_parity  (xchg_energy_parity[3]),
    .xchg_energy_value   (xchg_energy_value[3]),
    .xchg_temp_valid     (xchg_temp_valid),
    .xchg_temp_replica   (xchg_temp_replica),
    .xchg_temp_value     (xchg_temp_value[3]),
    .xchg_temp_last      (xchg_temp_last),
    .ctl_start           (ctl_start),
    .ctl_seed            (trial_seed[3]),
    .ctl_steps           (effective_steps),
    .ctl_interval        (interval),
    .ctl_busy            (ctl_busy[3]),
    .ctl_step_done       (ctl_step_done[3]),
    .ctl_stall           (ctl_stall[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:18]),
    .scan_out            (scan_out[23:18])
  );

  // Top chains are stitched after synthesis
  assign scan_out[TILE_SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

endmodule
