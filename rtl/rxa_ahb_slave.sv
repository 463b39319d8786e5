// ============================================================================
// rxa_ahb_slave.sv : AHB-Lite slave and interrupt registers
// ============================================================================
module rxa_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // Core reset input, asynchronous
  input  logic        core_ready,

  // Register access handshake
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  // Done event handshake
  input  logic        done_request,
  output logic        done_acknowledge
);

  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd6;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd7;

  typedef enum logic [2:0] {
    NONE,
    LOCAL,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_LOAD,
    CORE_ARM,
    CORE_WAIT,
    CORE_DONE
  } state_t;

  state_t      state;
  state_t      offered_state;
  logic        ready_state;
  logic        address_phase;
  logic [9:0]  word;
  logic        mapped;
  logic        bad_access;
  logic        local_access;
  logic        local_write;
  logic        local_status;
  logic        core_ready_sync;
  logic        acknowledge_sync;
  logic        done_request_sync;
  logic        irq_enable;
  logic        irq_status;
  logic        irq_set;
  logic        irq_clear;
  logic [31:0] response_data;

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  // Neither has a reset, so each still follows its level when the fabric
  // reset ends and the first access after it sees the true state.
  rxa_sync u_core_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  rxa_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  rxa_sync u_done_request_sync (
    .clk      (clk),
    .rst_n    (!rst),
    .async_in (done_request),
    .sync_out (done_request_sync)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign ready_state   = (state == NONE) || (state == LOCAL) || (state == ERROR_SECOND) || (state == CORE_DONE);
  assign address_phase = ready_state && hsel && hready && htrans[1];
  assign word          = haddr[11:2];
  assign local_access  = (word == WORD_IRQ_ENABLE) || (word == WORD_IRQ_STATUS);

  assign mapped     = ((word[9:5] == 5'd0) && (word[4:0] <= 5'd19))
                    || ((word[9:7] == 3'd0) && (word[6:5] != 2'd0));
  assign bad_access = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || !mapped;

  always_comb begin
    if (!address_phase) begin
      offered_state = NONE;
    end else if (bad_access) begin
      offered_state = ERROR_FIRST;
    end else if (local_access) begin
      offered_state = LOCAL;
    end else begin
      offered_state = CORE_LOAD;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // The synchronised reset ends two cycles after the port, so a transfer
  // offered in those cycles is still taken. Only a handshake in progress is
  // dropped by the reset, and the other states end by themselves.
  always_ff @(posedge clk) begin
    if (rst && ((state == CORE_ARM) || (state == CORE_WAIT))) begin
      state   <= NONE;
      request <= 1'b0;
    end else if (rst) begin
      request <= 1'b0;
      case (state)
        ERROR_FIRST: state <= ERROR_SECOND;
        CORE_LOAD:   state <= CORE_ARM;
        default:     state <= offered_state;
      endcase
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        // The core reset is judged one cycle after the address phase, so an
        // access in the first cycle after the release is performed.
        CORE_LOAD: begin
          state <= CORE_ARM;
        end

        CORE_ARM: begin
          if (!core_ready_sync) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            state   <= CORE_WAIT;
            request <= 1'b1;
          end
        end

        CORE_WAIT: begin
          if (!core_ready_sync) begin
            state   <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state   <= response_error ? ERROR_FIRST : CORE_DONE;
            request <= 1'b0;
          end
        end

        default: begin
          state <= offered_state;
        end
      endcase
    end
  end

  // Request fields, not reset, stable before the request rises
  always_ff @(posedge clk) begin
    if (address_phase) begin
      request_word  <= word;
      request_write <= hwrite;
    end
    if (state == CORE_LOAD) begin
      request_wdata <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      local_write  <= hwrite;
      local_status <= (word == WORD_IRQ_STATUS);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == CORE_WAIT) && acknowledge_sync) begin
      response_data <= response_rdata;
    end
  end

  assign hreadyout = ready_state;
  assign hresp     = (state == ERROR_FIRST) || (state == ERROR_SECOND);

  always_comb begin
    if (state == LOCAL) begin
      hrdata = {31'd0, local_status ? irq_status : irq_enable};
    end else if (state == CORE_DONE) begin
      hrdata = response_data;
    end else begin
      hrdata = '0;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      done_acknowledge <= 1'b0;
    end else begin
      done_acknowledge <= done_request_sync;
    end
  end

  assign irq_set   = done_request_sync && !done_acknowledge;
  assign irq_clear = (state == LOCAL) && local_write && local_status && hwdata[0];

  // A run end in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 1'b0;
      irq_status <= 1'b0;
    end else begin
      if ((state == LOCAL) && local_write && !local_status) begin
        irq_enable <= hwdata[0];
      end
      if (irq_set) begin
        irq_status <= 1'b1;
      end else if (irq_clear) begin
        irq_status <= 1'b0;
      end
    end
  end

  assign irq = irq_status && irq_enable;

endmodule
