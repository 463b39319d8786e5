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

  // The oldest slice sits in its own register, so the update stage reads
  // the couplings straight from a flip-flop. The other seven wait in a ring
  // of eight entries, one more than they can fill, so that the entry at the
  // write pointer is always free. Every clock gate is then enabled from
  // registers alone: the push from the port reaches no gate enable, only
  // the pointers and the occupancy.
  localparam int                   RING      = SLICE_BUFFER;
  localparam int                   POINTER_W = $clog2(RING);
  localparam logic [POINTER_W-1:0] LAST      = POINTER_W'(RING - 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [SLICE_BUFFER-1:0] occupied;
  logic [SLICE_BUFFER-1:0] occupied_after_pop;
  logic [SLICE_BUFFER-1:0] occupied_next;
  logic                 ring_empty;
  logic                 head_open;
  logic                 ring_read;
  logic                 ring_write;

  // Occupancy, with the late push applied last
  // Bit n of the thermometer code is set while more than n slices are held.
  assign empty              = ~occupied[0];
  assign ring_empty         = ~occupied[1];
  assign head_open          = empty | pop;
  assign ring_read          = head_open & ~ring_empty;
  assign ring_write         = push & ~(head_open & ring_empty);
  assign occupied_after_pop = pop  ? {1'b0, occupied[SLICE_BUFFER-1:1]} : occupied;
  assign occupied_next      = push ? {occupied_after_pop[SLICE_BUFFER-2:0], 1'b1} : occupied_after_pop;
  assign empty_next         = ~push & ~occupied_after_pop[0];

  // Ring entries
  // The entry at the write pointer is clocked in every cycle and takes
  // whatever the port carries; a push then moves the pointer past it. The
  // entry is free, since the ring never holds more than seven slices.
  logic [SLICE_W-1:0] stored [RING];

  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic               gated_clk;
    logic [SLICE_W-1:0] data_q;

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pointer == POINTER_W'(entry)),
      .reset     (~rst_n),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= push_data;
    end

    assign stored[entry] = data_q;
  end

  // Head
  // The head is clocked whenever it is open. Without a push or a ring read
  // it takes the port's data, which the occupancy marks as empty.
  logic head_clk;

  rxa_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_open),
    .reset     (~rst_n),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= ring_read ? stored[read_pointer] : push_data;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupied      <= '0;
    end else begin
      if (ring_write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (ring_read) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      occupied <= occupied_next;
    end
  end

  // Occupancy checks
  // The checks start with the first reset. A simulation from a random
  // state runs a few cycles before the reset reaches this module, and the
  // random state may break them there.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && !pop && occupied[SLICE_BUFFER-1]));
      assert (!(pop && empty));
    end
  end

endmodule
