// ============================================================================
// rxa_stream_out.sv : readout sequencer and output stream buffer
// ============================================================================
module rxa_stream_out
  import rxa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_mode,

  // Read commands from the load stream
  input  logic                               command_taken,
  input  logic                               command_valid,
  input  logic                               command_replica,
  input  logic [7:0]                         command_index,
  output logic                               read_open,
  output logic                               read_open_next,

  // Readout stream
  output logic                               out_valid,
  input  logic                               out_ready,
  output logic [BEAT_W-1:0]                  out_data,
  output logic                               out_last,

  // Bank reads, returned on partition 0's slice register
  output logic                               bank_read_valid,
  output logic [2:0]                         bank_read_bank,
  output logic [7:0]                         bank_read_address,
  input  logic                               readout_valid,
  input  logic [SLICE_W-1:0]                 readout_data,

  // Partition reads
  output logic [PARTITIONS-1:0]              mem_read_valid,
  output logic                               mem_read_sel,
  output logic [7:0]                         mem_read_address,
  input  logic [PARTITIONS-1:0]              mem_rvalid,
  input  logic [PARTITIONS-1:0][BEAT_W-1:0]  mem_rdata,

  // Replica position
  output logic [4:0]                         query_replica,
  input  logic [4:0]                         query_position,
  input  logic                               positions_ready
);

  localparam int         DEPTH           = 4;
  localparam logic [7:0] OP_REPLICA_DATA = 8'h03;
  localparam logic [7:0] OP_ROW_DATA     = 8'h04;
  localparam logic [5:0] ROW_READS       = 6'd8;
  localparam logic [5:0] REPLICA_READS   = 6'd35;

  logic                      active;
  logic                      kind_replica;
  logic [7:0]                index;
  logic                      header_done;
  logic [5:0]                issued;
  logic [5:0]                returned;
  logic [2:0]                in_flight;
  logic [2:0]                fifo_count;
  logic                      space;
  logic                      issue;
  logic [PARTITIONS-1:0]     source_part;
  logic                      source_row;
  logic                      return_valid;
  logic [BEAT_W-1:0]         return_word;
  logic                      returning;
  logic [BEAT_W-1:0]         return_data;
  logic [ENERGY_W-1:0]       header_energy;
  logic [STEP_W-1:0]         header_steps;
  logic [4:0]                header_position;
  logic                      push;
  logic [BEAT_W-1:0]         push_data;
  logic                      push_last;
  logic                      pop;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [DEPTH-1:0][BEAT_W:0] fifo_entry;
  logic [1:0]                next_pointer;
  logic [BEAT_W:0]           same_word;
  logic [BEAT_W:0]           next_word;
  logic [BEAT_W:0]           head;

  // ==========================================================================
  // Command
  // ==========================================================================

  assign pop            = out_valid && out_ready;
  assign read_open_next = command_taken || (read_open && !(pop && out_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_open <= 1'b0;
    end else begin
      read_open <= read_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      kind_replica <= command_replica;
      index        <= command_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_row  <= 1'b0;
      source_part <= '0;
    end else if (command_valid) begin
      source_row <= !command_replica;
      for (int q = 0; q < PARTITIONS; q++) begin
        source_part[q] <= command_replica && (command_index[4:3] == 2'(q));
      end
    end
  end

  assign query_replica = index[4:0];

  // ==========================================================================
  // Reads
  // ==========================================================================

  assign space = (3'(fifo_count) + in_flight) < 3'(DEPTH);

  // A replica readout waits for the position map's inverse to settle
  always_comb begin
    issue = 1'b0;
    if (active && header_done && space) begin
      if (kind_replica) begin
        issue = (issued != REPLICA_READS) && positions_ready;
      end else begin
        issue = (issued != ROW_READS);
      end
    end
  end

  // Read data is registered on arrival through a one-hot select, because
  // the field read data reaches the top late in the cycle.
  always_comb begin
    return_valid = source_row && readout_valid;
    return_word  = {BEAT_W{source_row}} & readout_data;
    for (int q = 0; q < PARTITIONS; q++) begin
      return_valid = return_valid || (source_part[q] && mem_rvalid[q]);
      return_word  = return_word | ({BEAT_W{source_part[q]}} & mem_rdata[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= 1'b0;
    end else begin
      returning <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= return_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      header_done <= 1'b0;
      issued      <= '0;
      returned    <= '0;
      in_flight   <= '0;
    end else begin
      if (command_valid) begin
        active      <= 1'b1;
        header_done <= 1'b0;
        issued      <= '0;
        returned    <= '0;
      end else begin
        // A row header takes a buffer entry at once; a replica header is
        // pushed when its third register read returns.
        if (active && !header_done && (kind_replica || space)) begin
          header_done <= 1'b1;
        end
        if (issue) begin
          issued <= issued + 6'd1;
        end
        if (returning && active) begin
          returned <= returned + 6'd1;
          if (returned == (kind_replica ? REPLICA_READS : ROW_READS) - 6'd1) begin
            active <= 1'b0;
          end
        end
      end
      in_flight <= in_flight + 3'(issue) - 3'(returning && active);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read_valid <= 1'b0;
      mem_read_valid  <= '0;
    end else begin
      bank_read_valid <= issue && !kind_replica;
      mem_read_valid  <= '0;
      if (issue && kind_replica) begin
        mem_read_valid[index[4:3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_read_bank    <= index[2:0];
    bank_read_address <= {index[7:3], issued[2:0]};
    if (issued < 6'd3) begin
      mem_read_sel     <= 1'b1;
      mem_read_address <= {index[2:0], issued[4:0]};
    end else begin
      mem_read_sel     <= 1'b0;
      mem_read_address <= {index[2:0], 5'(issued - 6'd3)};
    end
  end

  // ==========================================================================
  // Headers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (issue && (issued == 6'd0)) begin
      header_position <= query_position;
    end
    if (returning && (returned == 6'd0)) begin
      header_energy <= return_data[ENERGY_W-1:0];
    end
    if (returning && (returned == 6'd1)) begin
      header_steps <= return_data[STEP_W-1:0];
    end
  end

  always_comb begin
    push      = 1'b0;
    push_last = 1'b0;
    push_data = return_data;
    if (active && !header_done && !kind_replica && space) begin
      push      = 1'b1;
      push_data = {OP_ROW_DATA, 112'd0, index};
    end else if (returning && active) begin
      if (kind_replica) begin
        push      = (returned >= 6'd2);
        push_last = (returned == REPLICA_READS - 6'd1);
        if (returned == 6'd2) begin
          push_data = {OP_REPLICA_DATA, 19'd0, header_position, 2'd0, return_data[TEMP_W-1:0],
                       8'd0, header_steps, 8'd0, header_energy, 11'd0, index[4:0]};
        end
      end else begin
        push      = 1'b1;
        push_last = (returned == ROW_READS - 6'd1);
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = push && (write_pointer == 2'(e));

    rxa_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (rst),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    logic [BEAT_W:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= {push_last, push_data};
    end

    assign fifo_entry[e] = entry;
  end

  // Head register
  // The readout ports are driven from a copy of the entry at the read
  // pointer, since through the entry multiplexer they missed their output
  // budget. Both candidates are selected ahead of out_ready, which arrives
  // late and only picks one of them.
  assign next_pointer = read_pointer + 2'd1;
  assign same_word    = (push && (write_pointer == read_pointer)) ? {push_last, push_data}
                                                                  : fifo_entry[read_pointer];
  assign next_word    = (push && (write_pointer == next_pointer)) ? {push_last, push_data}
                                                                  : fifo_entry[next_pointer];

  always_ff @(posedge clk) begin
    head <= pop ? next_word : same_word;
  end

  assign out_valid = (fifo_count != 3'd0);
  assign out_data  = head[BEAT_W-1:0];
  assign out_last  = head[BEAT_W];

endmodule
