// ============================================================================
// rxa_part_slice_buffer.sv : eight-entry queue of returned coupling slices
// ============================================================================
module rxa_part_slice_buffer
  import rxa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               push,
  input  logic [SLICE_W-1:0] push_data,
  input  logic               pop,
  output logic [SLICE_W-1:0] head,
  output logic               empty,
  output logic               empty_next
);

  localparam int               POINTER_W = $clog2(SLICE_BUFFER);
  localparam logic [POINTER_W:0] FULL      = (POINTER_W+1)'(SLICE_BUFFER);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_next;

  // Entries
  // The slice port is written straight into an entry, so the entry is the
  // input register of row_slice_data.
  logic [SLICE_W-1:0] stored [SLICE_BUFFER];

  for (genvar entry = 0; entry < SLICE_BUFFER; entry++) begin : g_entry
    logic               gated_clk;
    logic [SLICE_W-1:0] data_q;

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == entry[POINTER_W-1:0])),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= push_data;
    end

    assign stored[entry] = data_q;
  end

  assign head = stored[read_pointer];

  // Pointers and occupancy
  assign count_next = count + {{POINTER_W{1'b0}}, push} - {{POINTER_W{1'b0}}, pop};
  assign empty      = (count == '0);
  assign empty_next = (count_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // Occupancy checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == FULL));
      assert (!(pop && empty));
    end
  end

endmodule
