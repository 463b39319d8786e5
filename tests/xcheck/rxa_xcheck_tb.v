// ============================================================================
// rxa_xcheck_tb.v : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module rxa_xcheck_tb;

  localparam integer CHAINS       = `SCAN_CHAINS;
  localparam integer CHECK_CYCLES = 200;

  reg                 core_clk  = 1'b0;
  reg                 fab_clk   = 1'b0;
  reg                 core_rst_n = 1'b0;
  reg                 fab_rst_n  = 1'b0;
  wire                in_ready;
  wire                out_valid;
  wire [127:0]        out_data;
  wire                out_last;
  wire                fab_hreadyout;
  wire [31:0]         fab_hrdata;
  wire                fab_hresp;
  wire                fab_irq;
  wire [CHAINS-1:0]   scan_out;

  integer             failures = 0;
  integer             cycle;

  always #0.4685 core_clk = ~core_clk;
  always #1.25   fab_clk  = ~fab_clk;

  // Inputs are held idle, so every output is decided by reset alone.
  rxa_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .in_last       (1'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_last      (out_last),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_hsel      (1'b0),
    .fab_haddr     (12'd0),
    .fab_htrans    (2'd0),
    .fab_hwrite    (1'b0),
    .fab_hsize     (3'd2),
    .fab_hburst    (3'd0),
    .fab_hprot     (4'd0),
    .fab_hwdata    (32'd0),
    .fab_hready    (1'b1),
    .fab_hreadyout (fab_hreadyout),
    .fab_hrdata    (fab_hrdata),
    .fab_hresp     (fab_hresp),
    .fab_irq       (fab_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  task check_output;
    input [8*16-1:0] name;
    input            value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        failures = failures + 1;
        $display("XCHECK FAIL cycle %0d: %0s is unknown", cycle, name);
      end
    end
  endtask

  initial begin
    // Reset for 16 fabric cycles with both clocks running
    repeat (16) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;

    // Leave the synchronisers time to release
    repeat (8) @(posedge fab_clk);

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_output("in_ready",      in_ready);
      check_output("out_valid",     out_valid);
      check_output("out_last",      out_last);
      check_output("fab_hreadyout", fab_hreadyout);
      check_output("fab_hresp",     fab_hresp);
      check_output("fab_irq",       fab_irq);
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
