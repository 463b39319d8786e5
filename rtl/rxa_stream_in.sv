// ============================================================================
// rxa_stream_in.sv : load stream packet decoder
// ============================================================================
module rxa_stream_in
  import rxa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Load stream
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_W-1:0]     in_data,
  input  logic                  in_last,

  // Acceptance after this cycle, from the run sequence and the readout
  input  logic                  accept_any,
  input  logic                  accept_open,
  input  logic                  read_open_next,

  // Packet state after the beats taken so far
  output logic                  packet_open,
  output logic                  packet_error,

  // Read command taken at the port in this cycle
  output logic                  command_taken,

  // Read commands, one cycle after the command beat
  output logic                  command_valid,
  output logic                  command_replica,
  output logic [7:0]            command_index,

  // Bank writes
  output logic                  bank_write_valid,
  output logic [2:0]            bank_write_bank,
  output logic [7:0]            bank_write_address,

  // Partition writes
  output logic [PARTITIONS-1:0] mem_write_valid,
  output logic                  mem_write_any,
  output logic                  mem_write_sel,
  output logic [7:0]            mem_write_address,

  // Write data for banks and partitions
  output logic [BEAT_W-1:0]     write_data
);

  localparam logic [7:0] OP_WRITE_ROW     = 8'h01;
  localparam logic [7:0] OP_WRITE_REPLICA = 8'h02;
  localparam logic [7:0] OP_READ_REPLICA  = 8'h03;
  localparam logic [7:0] OP_READ_ROW      = 8'h04;

  typedef enum logic [1:0] {
    HEADER,
    ROW,
    REPLICA,
    DROP
  } state_t;

  state_t              state;
  state_t              state_next;
  logic                port_beat;
  logic [7:0]          port_opcode;
  logic                packet_open_next;
  logic                replica_open;
  logic                replica_end;
  logic                beat;
  logic [BEAT_W-1:0]   beat_data;
  logic                beat_last;
  logic [7:0]          opcode;
  logic [4:0]          beat_count;
  logic [7:0]          target;
  logic [STEP_W-1:0]   step_value;
  logic                step_pending;
  logic                step_pending_next;
  logic                step_issue;
  logic                error_now;
  logic                header_replica;
  logic                beat_writes_memory;

  // ==========================================================================
  // Port
  // ==========================================================================

  // Only framing, read commands and the ready flop see the port directly.
  // A packet is open exactly when the last beat taken had no in_last.
  assign port_beat        = in_valid && in_ready;
  assign port_opcode      = in_data[127:120];
  assign packet_open_next = port_beat ? !in_last : packet_open;
  assign command_taken    = port_beat && !packet_open
                         && ((port_opcode == OP_READ_REPLICA) || (port_opcode == OP_READ_ROW));
  assign replica_end      = port_beat && in_last
                         && (packet_open ? replica_open : (port_opcode == OP_WRITE_REPLICA));

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open  <= 1'b0;
      replica_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      if (port_beat && !packet_open) begin
        replica_open <= (port_opcode == OP_WRITE_REPLICA);
      end
    end
  end

  // The step count of a replica header has no beat of its own, so the load
  // stream pauses for one cycle after every WRITE_REPLICA packet to give it
  // a write cycle. While a start is pending the open packet may still
  // finish, and no new packet begins.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !read_open_next && !replica_end && (accept_any || (accept_open && packet_open_next));
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 1'b0;
    end else begin
      beat <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_last <= in_last;
  end

  assign opcode = beat_data[127:120];

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  always_comb begin
    state_next      = state;
    error_now       = 1'b0;
    command_valid   = 1'b0;
    command_replica = (opcode == OP_READ_REPLICA);
    command_index   = beat_data[7:0];
    header_replica  = 1'b0;

    if (beat) begin
      case (state)
        HEADER: begin
          case (opcode)
            OP_WRITE_ROW: begin
              error_now  = beat_last;
              state_next = beat_last ? HEADER : ROW;
            end
            OP_WRITE_REPLICA: begin
              header_replica = 1'b1;
              error_now      = beat_last;
              state_next     = beat_last ? HEADER : REPLICA;
            end
            OP_READ_REPLICA, OP_READ_ROW: begin
              command_valid = 1'b1;
              error_now     = !beat_last;
              state_next    = beat_last ? HEADER : DROP;
            end
            default: begin
              error_now  = 1'b1;
              state_next = beat_last ? HEADER : DROP;
            end
          endcase
        end

        ROW: begin
          if (beat_last) begin
            error_now  = (beat_count != 5'd7);
            state_next = HEADER;
          end else if (beat_count == 5'd7) begin
            error_now  = 1'b1;
            state_next = DROP;
          end
        end

        REPLICA: begin
          if (beat_last) begin
            error_now  = (beat_count != 5'd31);
            state_next = HEADER;
          end else if (beat_count == 5'd31) begin
            error_now  = 1'b1;
            state_next = DROP;
          end
        end

        default: begin
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= HEADER;
      packet_error <= 1'b0;
    end else begin
      state        <= state_next;
      packet_error <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      if (state == HEADER) begin
        beat_count <= '0;
        target     <= beat_data[7:0];
      end else begin
        beat_count <= beat_count + 5'd1;
      end
    end
    if (header_replica) begin
      step_value <= beat_data[71:48];
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // The step count of a replica header is written in the first cycle
  // without a payload write.
  assign beat_writes_memory = header_replica || (beat && (state == REPLICA));
  assign step_issue         = step_pending && !beat_writes_memory;
  assign step_pending_next  = header_replica || (step_pending && !step_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= step_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_valid <= 1'b0;
      mem_write_valid  <= '0;
      mem_write_any    <= 1'b0;
    end else begin
      bank_write_valid <= beat && (state == ROW);
      mem_write_any    <= beat_writes_memory || step_issue;
      mem_write_valid  <= '0;
      if (header_replica) begin
        mem_write_valid[beat_data[4:3]] <= 1'b1;
      end else if (beat_writes_memory || step_issue) begin
        mem_write_valid[target[4:3]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_write_bank    <= target[2:0];
    bank_write_address <= {target[7:3], beat_count[2:0]};
    if (header_replica) begin
      mem_write_sel     <= 1'b1;
      mem_write_address <= {beat_data[2:0], 5'd0};
    end else if (step_issue) begin
      mem_write_sel     <= 1'b1;
      mem_write_address <= {target[2:0], 5'd1};
    end else begin
      mem_write_sel     <= 1'b0;
      mem_write_address <= {target[2:0], beat_count};
    end
  end

  always_ff @(posedge clk) begin
    if (header_replica) begin
      write_data <= BEAT_W'(beat_data[39:16]);
    end else if (step_issue) begin
      write_data <= BEAT_W'(step_value);
    end else if (beat) begin
      write_data <= beat_data;
    end
  end

endmodule
