// ============================================================================
// rxa_tile_tb.sv : self-checking script player for rxa_tile
// ============================================================================
`timescale 1ns / 1ps

module rxa_tile_tb;

  // ==========================================================================
  // Script format
  // ==========================================================================
  // One line is {op[7:0], flags[7:0], arg[31:0], mask[31:0], data[127:0]}.
  localparam int LINE_W       = 208;
  localparam int SCRIPT_DEPTH = 65536;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_LABEL        = 8'h01;
  localparam logic [7:0] OP_NOTE         = 8'h02;
  localparam logic [7:0] OP_WRITE        = 8'h10;
  localparam logic [7:0] OP_READ         = 8'h11;
  localparam logic [7:0] OP_POLL         = 8'h12;
  localparam logic [7:0] OP_WRITE_ABORT  = 8'h13;
  localparam logic [7:0] OP_WRITE_RESET  = 8'h14;
  localparam logic [7:0] OP_CORE_RESET   = 8'h20;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h21;
  localparam logic [7:0] OP_FAB_RESET    = 8'h22;
  localparam logic [7:0] OP_FAB_RELEASE  = 8'h23;
  localparam logic [7:0] OP_BEAT         = 8'h30;
  localparam logic [7:0] OP_SOURCE_IDLE  = 8'h31;
  localparam logic [7:0] OP_DRAIN        = 8'h32;
  localparam logic [7:0] OP_EXPECT       = 8'h33;
  localparam logic [7:0] OP_SINK_READY   = 8'h34;
  localparam logic [7:0] OP_SINK_TAKE    = 8'h35;
  localparam logic [7:0] OP_OUT_QUIET    = 8'h36;
  localparam logic [7:0] OP_SEL_CAPTURE  = 8'h37;
  localparam logic [7:0] OP_IDLE         = 8'h40;
  localparam logic [7:0] OP_IDLE_FAB     = 8'h41;
  localparam logic [7:0] OP_SKIP_UNLESS  = 8'h50;
  localparam logic [7:0] OP_SEL_CLEAR    = 8'h51;
  localparam logic [7:0] OP_SEL_REQUIRE  = 8'h52;
  localparam logic [7:0] OP_FIGURE       = 8'h60;
  localparam logic [7:0] OP_STAMP_CHECK  = 8'h61;
  localparam logic [7:0] OP_IRQ          = 8'h62;
  localparam logic [7:0] OP_RANGE        = 8'h63;
  localparam logic [7:0] OP_MARK         = 8'h64;
  localparam logic [7:0] OP_STALL_CHECK  = 8'h65;
  localparam logic [7:0] OP_RACE_CAL     = 8'h70;
  localparam logic [7:0] OP_RACE_START   = 8'h71;
  localparam logic [7:0] OP_PLACE_CAL    = 8'h72;
  localparam logic [7:0] OP_PLACE        = 8'h73;

  // AHB flags: bits 2:0 HSIZE, bits 4:3 HTRANS, bit 5 ERROR expected,
  // bit 6 read loads the selector, bit 7 zero wait states required
  localparam int FLAG_ERROR    = 5;
  localparam int FLAG_SELECT   = 6;
  localparam int FLAG_ZEROWAIT = 7;

  // Register offsets the player uses itself
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h034;
  localparam logic [11:0] REG_RUN_CYCLES   = 12'h038;
  localparam logic [11:0] REG_STAMP_A      = 12'h048;
  localparam logic [11:0] REG_STAMP_B      = 12'h04C;

  // Bench limits
  localparam longint  OP_LIMIT_CYCLES = 80000;
  localparam realtime WATCHDOG_NS     = 2000000.0;
  localparam int      FAIL_LIMIT      = 40;

  // ==========================================================================
  // Ports of the tile
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_last;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         fab_hsel = 1'b0;
  logic [11:0]  fab_haddr = '0;
  logic [1:0]   fab_htrans = 2'b00;
  logic         fab_hwrite = 1'b0;
  logic [2:0]   fab_hsize = 3'd2;
  logic [2:0]   fab_hburst = 3'd0;
  logic [3:0]   fab_hprot = 4'b0011;
  logic [31:0]  fab_hwdata = '0;
  logic         fab_hready;
  logic         fab_hreadyout;
  logic [31:0]  fab_hrdata;
  logic         fab_hresp;
  logic         fab_irq;
  logic [32:0]  scan_out;

  // Single master and single slave, so HREADY is the slave's own HREADYOUT
  assign fab_hready = fab_hreadyout;

  rxa_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_hsel      (fab_hsel),
    .fab_haddr     (fab_haddr),
    .fab_htrans    (fab_htrans),
    .fab_hwrite    (fab_hwrite),
    .fab_hsize     (fab_hsize),
    .fab_hburst    (fab_hburst),
    .fab_hprot     (fab_hprot),
    .fab_hwdata    (fab_hwdata),
    .fab_hready    (fab_hready),
    .fab_hreadyout (fab_hreadyout),
    .fab_hrdata    (fab_hrdata),
    .fab_hresp     (fab_hresp),
    .fab_irq       (fab_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (33'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real     period_ns = 0.937;
  int      core_high_ps;
  int      core_low_ps;
  longint  core_cycle = 0;

  // The fabric clock starts at an odd offset so that its edges wander
  // against the core clock's.
  localparam int FAB_HIGH_PS   = 1250;
  localparam int FAB_OFFSET_PS = 777;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps  = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    #(FAB_OFFSET_PS * 1ps);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HIGH_PS * 1ps) fab_clk = 1'b0;
      #(FAB_HIGH_PS * 1ps);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Fabric edges are computed rather than recorded, so a process woken by
  // the same edge never sees a stale time.
  function automatic realtime fab_phase();
    realtime since;
    since = $realtime - FAB_OFFSET_PS * 1ps;
    return since - 2.5 * $floor(since / 2.5);
  endfunction

  function automatic bit at_fab_negedge();
    realtime phase;
    phase = fab_phase();
    return phase > 1.2495 && phase < 1.2505;
  endfunction

  task automatic align_fab_negedge();
    if (!at_fab_negedge()) begin
      @(negedge fab_clk);
    end
  endtask

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int    fail_count = 0;
  int    line_number = 0;
  string label = "";

  function automatic string bits_to_text(input logic [191:0] bits);
    string text = "";
    for (int i = 23; i >= 0; i--) begin
      if (bits[8*i +: 8] != 8'h00) begin
        text = {text, $sformatf("%c", bits[8*i +: 8])};
      end
    end
    return text;
  endfunction

  task automatic fail(input string what);
    fail_count++;
    $display("BENCH FAIL line %0d [%s] %s (t=%0t)", line_number, label, what, $realtime);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failed checks", fail_count);
      $finish;
    end
  endtask

  task automatic hang(input string what);
    $display("BENCH FAIL line %0d [%s] %s timed out (t=%0t)", line_number, label, what, $realtime);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at line %0d [%s]", line_number, label);
    $finish;
  end

  // ==========================================================================
  // Load stream source
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    logic         last;
    longint       not_before;
  } beat_t;

  beat_t  source_queue[$];
  int     source_idle_pct = 0;
  bit     source_taken = 1'b0;

  // Offer the head beat unless an idle cycle is drawn
  task automatic source_offer(input bit allow_idle);
    in_valid = 1'b0;
    source_taken = 1'b0;
    if (source_queue.size() > 0 && source_queue[0].not_before <= core_cycle + 1) begin
      if (!allow_idle || $urandom_range(99) >= source_idle_pct) begin
        in_valid = 1'b1;
        in_data  = source_queue[0].data;
        in_last  = source_queue[0].last;
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        in_valid = 1'b0;
        source_taken = 1'b0;
      end else if (!in_valid || source_taken) begin
        source_offer(1'b1);
      end
    end
  end

  // ==========================================================================
  // Readout stream sink
  // ==========================================================================
  logic [128:0] capture[$];
  int           capture_pointer = 0;
  int           sink_ready_pct = 100;
  bit           sink_take_mode = 1'b0;
  int           sink_take_left = 0;
  longint       sink_not_before = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (!core_rst_n) begin
        out_ready = 1'b0;
      end else if (sink_take_mode) begin
        out_ready = (sink_take_left > 0) && (sink_not_before <= core_cycle + 1);
      end else begin
        out_ready = ($urandom_range(99) < sink_ready_pct);
      end
    end
  end

  // ==========================================================================
  // Stream monitor
  // ==========================================================================
  bit     expect_header = 1'b1;
  bit     read_open = 1'b0;
  bit     in_ready_before = 1'b0;
  longint in_ready_fall_cycle = 0;
  longint in_ready_high_total = 0;
  longint read_command_cycle = 0;
  longint out_valid_cycle = 0;
  longint in_last_cycle = 0;
  longint out_last_cycle = 0;

  always @(posedge core_clk) begin
    if (in_valid && in_ready) begin
      source_queue.pop_front();
      source_taken = 1'b1;
      if (in_last) begin
        in_last_cycle = core_cycle + 1;
      end
      if (expect_header && in_last && (in_data[127:120] == 8'h03 || in_data[127:120] == 8'h04)) begin
        read_open <= 1'b1;
        read_command_cycle = core_cycle + 1;
        out_valid_cycle = 0;
      end
      expect_header = in_last;
    end

    if (out_valid && out_valid_cycle == 0) begin
      out_valid_cycle = core_cycle + 1;
    end
    if (out_valid && out_ready) begin
      capture.push_back({out_last, out_data});
      if (sink_take_left > 0) begin
        sink_take_left--;
      end
      if (out_last) begin
        read_open <= 1'b0;
        out_last_cycle = core_cycle + 1;
      end
    end

    if (in_ready) begin
      in_ready_high_total++;
    end
    if (!in_ready && in_ready_before) begin
      in_ready_fall_cycle = core_cycle + 1;
    end
    in_ready_before = in_ready;

    if (!core_rst_n) begin
      expect_header = 1'b1;
      read_open <= 1'b0;
    end
  end

  // ==========================================================================
  // Protocol assertions
  // ==========================================================================
  int core_reset_cycles = 0;
  int fab_reset_cycles = 0;

  always @(posedge core_clk) core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
  always @(posedge fab_clk) fab_reset_cycles <= fab_rst_n ? 0 : fab_reset_cycles + 1;

  // Both synchronisers take two edges and the ports may sit a register or two
  // behind them, so six cycles are allowed before the ports show the reset.
  assert property (@(posedge core_clk) core_reset_cycles >= 6 |-> !in_ready && !out_valid)
    else $error("BENCH FAIL in_ready or out_valid high while the core is in reset");

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last))
    else $error("BENCH FAIL out_valid dropped or out_data changed before the beat was taken");

  assert property (@(posedge core_clk) disable iff (!core_rst_n) read_open |-> !in_ready)
    else $error("BENCH FAIL in_ready high while a read is open");

  assert property (@(posedge core_clk) disable iff (!core_rst_n) out_valid |-> read_open)
    else $error("BENCH FAIL out_valid with no read open");

  assert property (@(posedge fab_clk) fab_reset_cycles >= 6 |-> fab_hreadyout && !fab_hresp)
    else $error("BENCH FAIL fab_hreadyout low or fab_hresp high during fabric reset");

  assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
                   fab_hresp && !fab_hreadyout |=> fab_hresp && fab_hreadyout)
    else $error("BENCH FAIL ERROR response without its second cycle");

  assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
                   fab_hresp && fab_hreadyout |-> $past(fab_hresp && !fab_hreadyout))
    else $error("BENCH FAIL ERROR response without its first cycle");

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  bit     ahb_drive_now = 1'b0;
  longint ahb_address_cycle = 0;

  task automatic ahb_access(input  logic [11:0] address,
                            input  logic        write,
                            input  logic [31:0] write_data,
                            input  logic [2:0]  size,
                            input  logic [1:0]  trans,
                            input  int          abort_after,
                            input  int          core_reset_after,
                            output logic [31:0] read_data,
                            output logic        error,
                            output int          waits);
    bit first_error_cycle;

    if (!ahb_drive_now) begin
      align_fab_negedge();
    end
    ahb_drive_now = 1'b0;

    // Address phase
    fab_hsel   = 1'b1;
    fab_haddr  = address;
    fab_htrans = trans;
    fab_hwrite = write;
    fab_hsize  = size;
    do begin
      @(posedge fab_clk);
    end while (!fab_hreadyout);
    ahb_address_cycle = core_cycle;

    // Data phase
    @(negedge fab_clk);
    fab_hsel   = 1'b0;
    fab_htrans = 2'b00;
    fab_hwrite = 1'b0;
    fab_hwdata = write ? write_data : 32'h0;
    waits = 0;
    first_error_cycle = 1'b0;
    forever begin
      @(posedge fab_clk);
      if (fab_hreadyout) begin
        break;
      end
      if (fab_hresp) begin
        first_error_cycle = 1'b1;
      end else if (first_error_cycle) begin
        fail("HRESP fell before the ERROR response completed");
      end
      waits++;
      if (core_reset_after >= 0 && waits == core_reset_after) begin
        @(negedge fab_clk);
        core_reset_assert();
      end
      if (abort_after >= 0 && waits >= abort_after) begin
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        read_data = 32'h0;
        error = 1'b0;
        return;
      end
      if (waits > 2000) begin
        hang($sformatf("AHB transfer at 0x%03h", address));
      end
    end
    read_data = fab_hrdata;
    error = fab_hresp;
    if (error && !first_error_cycle) begin
      fail($sformatf("ERROR response at 0x%03h without its first cycle", address));
    end
    @(negedge fab_clk);
  endtask

  // The stream partners share the core reset, so they drop their beats too
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    source_queue.delete();
    in_valid = 1'b0;
    source_taken = 1'b0;
    sink_take_mode = 1'b0;
    sink_take_left = 0;
  endtask

  // ==========================================================================
  // Run activity check
  // ==========================================================================
  // Two STATUS reads that both see RUNNING bound an interval in which the run
  // was active throughout, and in_ready must have been low for all of it.
  int     control_writes = 0;
  int     status_running_mark = -1;
  longint status_running_high_total = 0;

  task automatic status_seen(input logic [31:0] status, input longint high_at_issue);
    if (status[0] && status_running_mark == control_writes) begin
      if (high_at_issue != status_running_high_total) begin
        fail($sformatf("in_ready was high for %0d cycles between two reads that saw RUNNING",
                       high_at_issue - status_running_high_total));
      end
    end
    if (status[0]) begin
      status_running_mark = control_writes;
      status_running_high_total = in_ready_high_total;
    end else begin
      status_running_mark = -1;
    end
  endtask

  // ==========================================================================
  // Script player
  // ==========================================================================
  logic [LINE_W-1:0] script [SCRIPT_DEPTH];
  string             test_name;
  string             script_path;
  logic [31:0]       selector = '0;
  bit                selector_matched = 1'b0;
  longint            race_latency = -1;

  task automatic register_access(input logic [7:0] op, input logic [7:0] flags, input logic [31:0] arg,
                                 input logic [31:0] mask, input logic [127:0] data);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    longint      high_at_issue;
    bit          write;
    logic [1:0]  trans;
    string       kind;

    write = (op == OP_WRITE);
    trans = flags[4:3];
    kind  = write ? "write" : "read";
    high_at_issue = in_ready_high_total;
    if (write && arg[11:0] == REG_CONTROL) begin
      control_writes++;
    end
    ahb_access(arg[11:0], write, data[31:0], flags[2:0], trans, -1, -1, read_data, error, waits);

    if (error && !flags[FLAG_ERROR]) begin
      fail($sformatf("%s 0x%03h got an ERROR response, expected OKAY", kind, arg[11:0]));
    end
    if (!error && flags[FLAG_ERROR]) begin
      fail($sformatf("%s 0x%03h got an OKAY response, expected ERROR", kind, arg[11:0]));
    end
    if (flags[FLAG_ZEROWAIT] && waits != 0) begin
      fail($sformatf("%s 0x%03h took %0d wait states, expected none", kind, arg[11:0], waits));
    end
    if (!write && !error) begin
      if (arg[11:0] == REG_STATUS) begin
        status_seen(read_data, high_at_issue);
      end
      if (flags[FLAG_SELECT]) begin
        selector = read_data & mask;
      end else if ((read_data & mask) != (data[31:0] & mask)) begin
        fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", arg[11:0],
                       read_data, data[31:0], mask));
      end
    end
  endtask

  task automatic register_poll(input logic [31:0] arg, input logic [31:0] mask, input logic [127:0] data);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    longint      high_at_issue;
    longint      start_cycle;

    start_cycle = core_cycle;
    forever begin
      high_at_issue = in_ready_high_total;
      ahb_access(arg[11:0], 1'b0, 32'h0, 3'd2, 2'b10, -1, -1, read_data, error, waits);
      if (error) begin
        fail($sformatf("poll of 0x%03h got an ERROR response", arg[11:0]));
        return;
      end
      if (arg[11:0] == REG_STATUS) begin
        status_seen(read_data, high_at_issue);
      end
      if ((read_data & mask) == (data[31:0] & mask)) begin
        return;
      end
      if (core_cycle - start_cycle > OP_LIMIT_CYCLES) begin
        hang($sformatf("poll of 0x%03h for 0x%08h (last 0x%08h)", arg[11:0], data[31:0], read_data));
      end
    end
  endtask

  task automatic read_quiet(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;
    ahb_access(address, 1'b0, 32'h0, 3'd2, 2'b10, -1, -1, value, error, waits);
    if (error) begin
      fail($sformatf("read 0x%03h got an ERROR response", address));
    end
  endtask

  task automatic wait_capture(input int index, input string what);
    longint start_cycle;
    start_cycle = core_cycle;
    while (capture.size() <= index) begin
      @(negedge core_clk);
      if (core_cycle - start_cycle > OP_LIMIT_CYCLES) begin
        hang(what);
      end
    end
  endtask

  // Core reset release waits for a core falling edge that is well clear of
  // the fabric's rising edges, so the first AHB access and the first stream
  // beat both see exactly one clean edge after the release.
  task automatic core_release();
    realtime phase;
    forever begin
      @(negedge core_clk);
      phase = fab_phase();
      if (phase > 0.25 && phase < 2.25) begin
        break;
      end
    end
    core_rst_n = 1'b1;
    source_offer(1'b0);
    ahb_drive_now = 1'b1;
  endtask

  task automatic show_figure(input logic [31:0] kind, input logic [127:0] data);
    logic [31:0] stamp_a;
    logic [31:0] stamp_b;
    logic [31:0] stalls;
    logic [31:0] cycles;
    real         value;

    if (kind == 0) begin
      read_quiet(REG_STAMP_A, stamp_a);
      read_quiet(REG_STAMP_B, stamp_b);
      if (stamp_b <= stamp_a) begin
        fail($sformatf("STAMP_B %0d not above STAMP_A %0d", stamp_b, stamp_a));
        return;
      end
      value = 8192.0 * real'(data[63:32] - data[31:0]) / real'(stamp_b - stamp_a);
      $display("FIGURE trials_per_cycle %0.3f", value);
    end else begin
      read_quiet(REG_STALL_CYCLES, stalls);
      read_quiet(REG_RUN_CYCLES, cycles);
      if (cycles == 0) begin
        fail("RUN_CYCLES is zero after a run");
        return;
      end
      value = 100.0 * real'(stalls) / (4.0 * real'(cycles));
      $display("FIGURE stall_pct %0.3f", value);
    end
  endtask

  task automatic stamp_check(input logic [127:0] data);
    logic [31:0] stamp_a;
    logic [31:0] stamp_b;
    read_quiet(REG_STAMP_A, stamp_a);
    read_quiet(REG_STAMP_B, stamp_b);
    if (stamp_b - stamp_a != data[31:0]) begin
      fail($sformatf("STAMP_B - STAMP_A is %0d cycles, expected %0d", stamp_b - stamp_a, data[31:0]));
    end
  endtask

  // Each partition runs 64 (N + 1) cycles plus its own stalls and a few
  // cycles of fill, and the run ends with the slowest partition. The sum of
  // the four partitions' stalls therefore lies between the slowest one's and
  // four times it. The stamps must span at least their steps' frames.
  task automatic stall_check(input logic [127:0] data);
    logic [31:0] stalls;
    logic [31:0] cycles;
    logic [31:0] stamp_a;
    logic [31:0] stamp_b;
    longint      extra;

    read_quiet(REG_STALL_CYCLES, stalls);
    read_quiet(REG_RUN_CYCLES, cycles);
    extra = longint'(cycles) - 64 * (longint'(data[31:0]) + 1);
    if (extra < 0 || longint'(stalls) < extra - 16 || longint'(stalls) > 4 * extra) begin
      fail($sformatf("STALL_CYCLES %0d does not fit RUN_CYCLES %0d for %0d steps",
                     stalls, cycles, data[31:0]));
    end
    if (data[95:64] != 0) begin
      read_quiet(REG_STAMP_A, stamp_a);
      read_quiet(REG_STAMP_B, stamp_b);
      if (stamp_b > cycles || stamp_a > stamp_b || stamp_b - stamp_a < 64 * (data[95:64] - data[63:32])) begin
        fail($sformatf("stamps %0d and %0d do not fit RUN_CYCLES %0d", stamp_a, stamp_b, cycles));
      end
    end
  endtask

  // Calibration measures the core cycles from the address phase of a START
  // write to the fall of in_ready on an idle tile.
  task automatic race_calibrate(input logic [127:0] data);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    longint      fall_before;

    fall_before = in_ready_fall_cycle;
    control_writes++;
    ahb_access(REG_CONTROL, 1'b1, data[31:0], 3'd2, 2'b10, -1, -1, read_data, error, waits);
    if (error) begin
      fail("START write for calibration got an ERROR response");
    end
    repeat (40) @(negedge core_clk);
    if (in_ready_fall_cycle == fall_before) begin
      fail("in_ready did not fall after START");
      return;
    end
    race_latency = in_ready_fall_cycle - ahb_address_cycle;
    $display("BENCH NOTE START reaches in_ready %0d core cycles after its address phase", race_latency);
  endtask

  // The command beat is held back so that it is taken the given number of
  // cycles before START is expected to land.
  task automatic race_start(input logic [31:0] lead, input logic [127:0] data);
    beat_t       beat;
    longint      address_cycle;
    logic [31:0] read_data;
    logic        error;
    int          waits;

    if (race_latency < 0) begin
      fail("race without calibration");
      return;
    end
    align_fab_negedge();
    fab_hsel   = 1'b1;
    fab_haddr  = REG_CONTROL;
    fab_htrans = 2'b10;
    fab_hwrite = 1'b1;
    fab_hsize  = 3'd2;
    control_writes++;
    @(posedge fab_clk);
    address_cycle = core_cycle;
    beat.data = data;
    beat.last = 1'b1;
    beat.not_before = core_cycle + race_latency - longint'(lead);
    source_queue.push_back(beat);
    @(negedge fab_clk);
    fab_hsel   = 1'b0;
    fab_htrans = 2'b00;
    fab_hwrite = 1'b0;
    fab_hwdata = 32'h1;
    do begin
      @(posedge fab_clk);
    end while (!fab_hreadyout);
    if (fab_hresp) begin
      fail("START write in the race got an ERROR response");
    end

    // Report where the command and the first beat fell against START
    repeat (40) @(negedge core_clk);
    if (source_queue.size() == 0 && read_command_cycle >= beat.not_before) begin
      $display("BENCH NOTE race lead %0d: command taken at +%0d, START due at +%0d, out_valid at +%0d",
               lead, read_command_cycle - address_cycle, race_latency - 1,
               out_valid_cycle == 0 ? -1 : out_valid_cycle - address_cycle);
    end else begin
      $display("BENCH NOTE race lead %0d: command held back by START", lead);
    end
    align_fab_negedge();
  endtask

  // ==========================================================================
  // Placed control writes
  // ==========================================================================
  longint  place_latency = -1;
  realtime core_rise_time = 0.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  // The address phase is issued only where the next fabric rising edge falls
  // 10 to 60% of a core period after a core rising edge, so every placed
  // write crosses to the core in the same number of core cycles. Waiting four
  // fabric cycles first lets the previous access's acknowledge fall, which
  // would otherwise hold the request back by a fabric cycle.
  task automatic place_address_phase(output longint address_cycle);
    realtime lag;

    ahb_drive_now = 1'b0;
    repeat (4) @(negedge fab_clk);
    forever begin
      lag = $realtime + FAB_HIGH_PS * 1ps - core_rise_time;
      lag = lag - period_ns * $floor(lag / period_ns);
      if (lag > 0.1 * period_ns && lag < 0.6 * period_ns) begin
        break;
      end
      @(negedge fab_clk);
    end
    fab_hsel   = 1'b1;
    fab_haddr  = REG_CONTROL;
    fab_htrans = 2'b10;
    fab_hwrite = 1'b1;
    fab_hsize  = 3'd2;
    control_writes++;
    @(posedge fab_clk);
    address_cycle = core_cycle;
    if (!fab_hreadyout) begin
      fail("slave not ready for a placed CONTROL write");
    end
  endtask

  task automatic place_data_phase(input logic [31:0] value);
    @(negedge fab_clk);
    fab_hsel   = 1'b0;
    fab_htrans = 2'b00;
    fab_hwrite = 1'b0;
    fab_hwdata = value;
    do begin
      @(posedge fab_clk);
    end while (!fab_hreadyout);
    if (fab_hresp) begin
      fail($sformatf("placed CONTROL write of 0x%0h got an ERROR response", value));
    end
    @(negedge fab_clk);
  endtask

  // Calibration issues a START on an idle tile and counts the core cycles from
  // its address phase to the fall of in_ready. Every later calibration must
  // give the same count, which confirms the phase rule above.
  task automatic place_calibrate(input logic [31:0] value);
    longint address_cycle;
    longint latency;

    place_address_phase(address_cycle);
    place_data_phase(value);
    repeat (40) @(negedge core_clk);
    if (in_ready_fall_cycle <= address_cycle) begin
      fail("in_ready did not fall after the placed START");
      return;
    end
    latency = in_ready_fall_cycle - address_cycle;
    if (place_latency < 0) begin
      place_latency = latency;
      $display("BENCH NOTE placed START reaches in_ready %0d core cycles after its address phase", latency);
    end else if (latency != place_latency) begin
      fail($sformatf("placed START reached in_ready after %0d core cycles, the first after %0d",
                     latency, place_latency));
    end
  endtask

  // A placed CONTROL write releases one held beat, the last beat of the open
  // input packet or the next readout beat, so that it is taken offset cycles
  // before the cycle in which in_ready would fall for a START of that write.
  task automatic place_control(input int offset, input bit sink, input logic [31:0] value,
                               input logic [127:0] data);
    beat_t  beat;
    longint address_cycle;
    longint release_cycle;
    longint taken_cycle;

    if (place_latency < 0) begin
      fail("placed write without calibration");
      return;
    end
    place_address_phase(address_cycle);
    release_cycle = address_cycle + place_latency - longint'(offset);
    if (release_cycle < address_cycle + 2) begin
      fail($sformatf("offset %0d is beyond the %0d cycles of the crossing", offset, place_latency));
    end
    if (sink) begin
      sink_not_before = release_cycle;
      sink_take_left  = 1;
      sink_take_mode  = 1'b1;
    end else begin
      beat.data = data;
      beat.last = 1'b1;
      beat.not_before = release_cycle;
      source_queue.push_back(beat);
    end
    place_data_phase(value);

    repeat (40) @(negedge core_clk);
    taken_cycle = sink ? out_last_cycle : in_last_cycle;
    if (taken_cycle != release_cycle) begin
      fail($sformatf("held beat taken at +%0d, planned for +%0d", taken_cycle - address_cycle,
                     release_cycle - address_cycle));
    end
    $display("BENCH NOTE placed CONTROL 0x%0h at %0d: beat taken at +%0d, in_ready cycle +%0d",
             value, offset, taken_cycle - address_cycle, place_latency);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    logic [LINE_W-1:0] line;
    logic [7:0]        op;
    logic [7:0]        flags;
    logic [31:0]       arg;
    logic [31:0]       mask;
    logic [127:0]      data;
    logic [128:0]      got;
    beat_t             beat;
    longint            start_cycle;
    logic [31:0]       read_data;
    logic              error;
    int                waits;
    int                capture_index;
    bit                done;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = '0;
    end
    script_path = {"tests/cases/", test_name, ".hex"};
    $readmemh(script_path, script);
    if (script[0][LINE_W-1 -: 8] == OP_END) begin
      $display("BENCH FAIL script %s is missing or empty", script_path);
      $finish;
    end
    $display("BENCH NOTE test %s, core period %0.3f ns", test_name, period_ns);

    done = 1'b0;
    while (!done) begin
      if (line_number >= SCRIPT_DEPTH) begin
        fail("script runs past its end");
        break;
      end
      line  = script[line_number];
      op    = line[207:200];
      flags = line[199:192];
      arg   = line[191:160];
      mask  = line[159:128];
      data  = line[127:0];

      case (op)
        OP_END: begin
          done = 1'b1;
        end

        OP_LABEL: begin
          label = bits_to_text({arg, mask, data});
        end

        OP_NOTE: begin
          $display("BENCH NOTE %s", bits_to_text({arg, mask, data}));
        end

        OP_WRITE, OP_READ: begin
          register_access(op, flags, arg, mask, data);
        end

        OP_POLL: begin
          register_poll(arg, mask, data);
        end

        OP_WRITE_ABORT: begin
          ahb_access(arg[11:0], 1'b1, data[31:0], 3'd2, 2'b10, int'(mask), -1, read_data, error, waits);
          if (fab_rst_n) begin
            fail($sformatf("write 0x%03h completed before the fabric reset", arg[11:0]));
          end
        end

        OP_CORE_RESET: begin
          align_fab_negedge();
          core_reset_assert();
        end

        OP_WRITE_RESET: begin
          ahb_access(arg[11:0], 1'b1, data[31:0], 3'd2, 2'b10, -1, int'(mask), read_data, error, waits);
          if (core_rst_n) begin
            fail($sformatf("write 0x%03h completed before the core reset", arg[11:0]));
          end else if (!error) begin
            fail($sformatf("write 0x%03h during a core reset got an OKAY response, expected ERROR",
                           arg[11:0]));
          end
        end

        OP_MARK: begin
          $display("FIGURE %s %0.1f", bits_to_text({arg, mask, data}), $realtime);
        end

        OP_RANGE: begin
          read_quiet(arg[11:0], read_data);
          if (read_data < data[31:0] || read_data > data[63:32]) begin
            fail($sformatf("read 0x%03h gave %0d, expected %0d to %0d", arg[11:0], read_data,
                           data[31:0], data[63:32]));
          end
        end

        OP_CORE_RELEASE: begin
          core_release();
        end

        OP_FAB_RESET: begin
          align_fab_negedge();
          fab_rst_n = 1'b0;
          fab_hsel = 1'b0;
          fab_htrans = 2'b00;
        end

        OP_FAB_RELEASE: begin
          align_fab_negedge();
          fab_rst_n = 1'b1;
          ahb_drive_now = 1'b1;
        end

        OP_BEAT: begin
          beat.data = data;
          beat.last = flags[0];
          beat.not_before = 0;
          source_queue.push_back(beat);
        end

        OP_SOURCE_IDLE: begin
          source_idle_pct = int'(arg);
        end

        OP_DRAIN: begin
          start_cycle = core_cycle;
          while (source_queue.size() != 0) begin
            @(negedge core_clk);
            if (core_cycle - start_cycle > OP_LIMIT_CYCLES) begin
              hang($sformatf("load stream with %0d beats left", source_queue.size()));
            end
          end
        end

        OP_EXPECT: begin
          wait_capture(capture_pointer, $sformatf("readout beat %0d", capture_pointer));
          got = capture[capture_pointer];
          if (got[127:0] != data || got[128] != flags[0]) begin
            fail($sformatf("readout beat %0d is %032h last %0d, expected %032h last %0d",
                           capture_pointer, got[127:0], got[128], data, flags[0]));
          end
          capture_pointer++;
        end

        OP_SINK_READY: begin
          sink_take_mode = 1'b0;
          sink_ready_pct = int'(arg);
        end

        OP_SINK_TAKE: begin
          sink_take_mode = 1'b1;
          sink_take_left = int'(arg);
          sink_not_before = 0;
          start_cycle = core_cycle;
          while (sink_take_left > 0) begin
            @(negedge core_clk);
            if (core_cycle - start_cycle > OP_LIMIT_CYCLES) begin
              hang($sformatf("readout of %0d more beats", sink_take_left));
            end
          end
        end

        OP_OUT_QUIET: begin
          if (capture.size() != capture_pointer) begin
            fail($sformatf("%0d readout beats arrived that no read asked for",
                           capture.size() - capture_pointer));
            capture_pointer = capture.size();
          end
        end

        OP_SEL_CAPTURE: begin
          capture_index = capture_pointer + int'(arg);
          wait_capture(capture_index, "readout beat for the selector");
          got = capture[capture_index];
          selector = 32'(got[127:0] >> data[7:0]) & mask;
        end

        OP_IDLE: begin
          repeat (int'(arg)) @(negedge core_clk);
        end

        OP_IDLE_FAB: begin
          repeat (int'(arg)) @(negedge fab_clk);
        end

        OP_SKIP_UNLESS: begin
          if (selector != data[31:0]) begin
            line_number += int'(arg);
          end else begin
            selector_matched = 1'b1;
          end
        end

        OP_SEL_CLEAR: begin
          selector_matched = 1'b0;
        end

        OP_SEL_REQUIRE: begin
          if (!selector_matched) begin
            fail($sformatf("value 0x%08h (%0d) matches none of the expected outcomes", selector, selector));
          end
        end

        OP_FIGURE: begin
          show_figure(arg, data);
        end

        OP_STALL_CHECK: begin
          stall_check(data);
        end

        OP_STAMP_CHECK: begin
          stamp_check(data);
        end

        OP_IRQ: begin
          align_fab_negedge();
          if (fab_irq != arg[0]) begin
            fail($sformatf("fab_irq is %0d, expected %0d", fab_irq, arg[0]));
          end
        end

        OP_RACE_CAL: begin
          race_calibrate(data);
        end

        OP_RACE_START: begin
          race_start(arg, data);
        end

        OP_PLACE_CAL: begin
          place_calibrate(data[31:0]);
        end

        OP_PLACE: begin
          place_control(int'(arg), flags[0], mask, data);
        end

        default: begin
          fail($sformatf("unknown script op 0x%02h", op));
          done = 1'b1;
        end
      endcase
      line_number++;
    end

    // Final account
    repeat (20) @(negedge core_clk);
    if (capture.size() != capture_pointer) begin
      fail($sformatf("%0d readout beats were never checked", capture.size() - capture_pointer));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  end

endmodule
