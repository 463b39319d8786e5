// ============================================================================
// rxa_registers.sv : core-domain register file and access decode
// ============================================================================
module rxa_registers
  import rxa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // Access from the register crossing, fields held until done
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [9:0]                  access_word,
  input  logic [31:0]                 access_wdata,
  output logic                        access_done,
  output logic [31:0]                 access_rdata,
  output logic                        access_error,

  // Control strobes
  output logic                        start,
  output logic                        stop,

  // Configuration
  output logic [STEP_W-1:0]           steps,
  output logic [INTERVAL_W-1:0]       interval,
  output logic [31:0]                 exchange_seed,
  output logic [PARTITIONS-1:0][31:0] trial_seed,
  output logic [STEP_W-1:0]           stamp_step_a,
  output logic [STEP_W-1:0]           stamp_step_b,

  // Ladder and position map, held in the exchange unit
  output logic                        table_write,
  output logic [1:0]                  table_select,
  output logic [4:0]                  table_index,
  output logic [15:0]                 table_data,
  input  logic [TEMP_W-1:0]           ladder_t_value,
  input  logic [BETA_W-1:0]           ladder_b_value,
  input  logic [4:0]                  map_value,

  // Status
  input  logic                        running,
  input  logic                        start_pending,
  input  logic                        done,
  input  logic                        read_open,
  input  logic                        in_packet,
  input  logic                        packet_error_set,

  // Counters
  input  logic [31:0]                 step_count,
  input  logic [31:0]                 stall_cycles,
  input  logic [31:0]                 run_cycles,
  input  logic [31:0]                 swaps,
  input  logic [31:0]                 stamp_a,
  input  logic [31:0]                 stamp_b
);

  // ==========================================================================
  // Word offsets
  // ==========================================================================

  localparam logic [4:0] WORD_ID           = 5'd0;
  localparam logic [4:0] WORD_CONTROL      = 5'd1;
  localparam logic [4:0] WORD_STATUS       = 5'd2;
  localparam logic [4:0] WORD_STEPS        = 5'd3;
  localparam logic [4:0] WORD_INTERVAL     = 5'd4;
  localparam logic [4:0] WORD_XSEED        = 5'd5;
  localparam logic [4:0] WORD_SEED0        = 5'd8;
  localparam logic [4:0] WORD_SEED1        = 5'd9;
  localparam logic [4:0] WORD_SEED2        = 5'd10;
  localparam logic [4:0] WORD_SEED3        = 5'd11;
  localparam logic [4:0] WORD_STEP_COUNT   = 5'd12;
  localparam logic [4:0] WORD_STALL_CYCLES = 5'd13;
  localparam logic [4:0] WORD_RUN_CYCLES   = 5'd14;
  localparam logic [4:0] WORD_SWAPS        = 5'd15;
  localparam logic [4:0] WORD_STAMP_STEP_A = 5'd16;
  localparam logic [4:0] WORD_STAMP_STEP_B = 5'd17;
  localparam logic [4:0] WORD_STAMP_A      = 5'd18;
  localparam logic [4:0] WORD_STAMP_B      = 5'd19;

  localparam logic [4:0] BLOCK_SINGLE      = 5'd0;
  localparam logic [4:0] BLOCK_LADDER_T    = 5'd1;
  localparam logic [4:0] BLOCK_LADDER_B    = 5'd2;
  localparam logic [4:0] BLOCK_POSMAP      = 5'd3;

  localparam logic [31:0] TILE_ID          = 32'h52584131;

  localparam int WORDS = 20;

  logic [4:0]       block;
  logic [4:0]       offset;
  logic             mapped;
  logic             config_word;
  logic [WORDS-1:0] word_select;
  logic             config_locked;
  logic             decoded;
  logic             decoded_mapped;
  logic             decoded_config;
  logic [WORDS-1:0] decoded_word;
  logic             decoded_table;
  logic [15:0]      decoded_table_value;
  logic [5:0]       decoded_status;
  logic             write_strobe;
  logic             config_write;
  logic             config_clk;
  logic             packet_error;
  logic             clear_error;
  logic [31:0]      read_value;

  assign block         = access_word[9:5];
  assign offset        = access_word[4:0];
  assign config_locked = running || start_pending;

  // ==========================================================================
  // Decode
  // ==========================================================================

  // The access takes two cycles. The decode, the table value and the status
  // bits are registered in the cycle the access is taken, and the write and
  // the read multiplexer follow from them.
  always_comb begin
    mapped      = 1'b0;
    config_word = 1'b0;
    word_select = '0;
    case (block)
      BLOCK_SINGLE: begin
        case (offset)
          WORD_ID, WORD_CONTROL, WORD_STATUS, WORD_STEP_COUNT, WORD_STALL_CYCLES,
          WORD_RUN_CYCLES, WORD_SWAPS, WORD_STAMP_A, WORD_STAMP_B: begin
            mapped              = 1'b1;
            word_select[offset] = 1'b1;
          end
          WORD_STEPS, WORD_INTERVAL, WORD_XSEED, WORD_SEED0, WORD_SEED1, WORD_SEED2,
          WORD_SEED3, WORD_STAMP_STEP_A, WORD_STAMP_STEP_B: begin
            mapped              = 1'b1;
            config_word         = 1'b1;
            word_select[offset] = 1'b1;
          end
          default: begin
            mapped = 1'b0;
          end
        endcase
      end
      BLOCK_LADDER_T, BLOCK_LADDER_B, BLOCK_POSMAP: begin
        mapped      = 1'b1;
        config_word = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded <= 1'b0;
    end else begin
      decoded <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      decoded_mapped <= mapped;
      decoded_config <= config_word;
      decoded_word   <= word_select;
      decoded_table  <= (block == BLOCK_LADDER_T) || (block == BLOCK_LADDER_B) || (block == BLOCK_POSMAP);
      decoded_status <= {in_packet, read_open, packet_error, done, start_pending, running};
      case (block)
        BLOCK_LADDER_T: decoded_table_value <= 16'(ladder_t_value);
        BLOCK_LADDER_B: decoded_table_value <= ladder_b_value;
        default:        decoded_table_value <= 16'(map_value);
      endcase
    end
  end

  assign access_done  = decoded;
  assign access_error = !decoded_mapped || (access_write && decoded_config && config_locked);
  assign write_strobe = decoded && access_write && !access_error;
  assign config_write = write_strobe && decoded_config && !decoded_table;

  // ==========================================================================
  // Control
  // ==========================================================================

  assign start       = write_strobe && decoded_word[WORD_CONTROL] && access_wdata[0];
  assign stop        = write_strobe && decoded_word[WORD_CONTROL] && access_wdata[1];
  assign clear_error = write_strobe && decoded_word[WORD_CONTROL] && access_wdata[2];

  // A packet error in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_error <= 1'b0;
    end else if (packet_error_set) begin
      packet_error <= 1'b1;
    end else if (clear_error) begin
      packet_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  rxa_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .reset     (rst),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      steps         <= '0;
      interval      <= '0;
      exchange_seed <= '0;
      trial_seed    <= '0;
      stamp_step_a  <= '0;
      stamp_step_b  <= '0;
    end else if (config_write) begin
      if (decoded_word[WORD_STEPS]) begin
        steps <= access_wdata[STEP_W-1:0];
      end
      if (decoded_word[WORD_INTERVAL]) begin
        interval <= access_wdata[INTERVAL_W-1:0];
      end
      if (decoded_word[WORD_XSEED]) begin
        exchange_seed <= access_wdata;
      end
      for (int q = 0; q < PARTITIONS; q++) begin
        if (decoded_word[int'(WORD_SEED0) + q]) begin
          trial_seed[q] <= access_wdata;
        end
      end
      if (decoded_word[WORD_STAMP_STEP_A]) begin
        stamp_step_a <= access_wdata[STEP_W-1:0];
      end
      if (decoded_word[WORD_STAMP_STEP_B]) begin
        stamp_step_b <= access_wdata[STEP_W-1:0];
      end
    end
  end

  assign table_write  = write_strobe && decoded_table;
  assign table_select = block[1:0] - 2'd1;
  assign table_index  = offset;
  assign table_data   = access_wdata[15:0];

  // ==========================================================================
  // Read
  // ==========================================================================

  // One-hot AND-OR over the registered word select
  always_comb begin
    read_value = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (decoded_word[w]) begin
        case (5'(w))
          WORD_ID:           read_value = read_value | TILE_ID;
          WORD_STATUS:       read_value = read_value | 32'(decoded_status);
          WORD_STEPS:        read_value = read_value | 32'(steps);
          WORD_INTERVAL:     read_value = read_value | 32'(interval);
          WORD_XSEED:        read_value = read_value | exchange_seed;
          WORD_SEED0:        read_value = read_value | trial_seed[0];
          WORD_SEED1:        read_value = read_value | trial_seed[1];
          WORD_SEED2:        read_value = read_value | trial_seed[2];
          WORD_SEED3:        read_value = read_value | trial_seed[3];
          WORD_STEP_COUNT:   read_value = read_value | step_count;
          WORD_STALL_CYCLES: read_value = read_value | stall_cycles;
          WORD_RUN_CYCLES:   read_value = read_value | run_cycles;
          WORD_SWAPS:        read_value = read_value | swaps;
          WORD_STAMP_STEP_A: read_value = read_value | 32'(stamp_step_a);
          WORD_STAMP_STEP_B: read_value = read_value | 32'(stamp_step_b);
          WORD_STAMP_A:      read_value = read_value | stamp_a;
          WORD_STAMP_B:      read_value = read_value | stamp_b;
          default: begin
          end
        endcase
      end
    end
    if (decoded_table) begin
      read_value = read_value | 32'(decoded_table_value);
    end
  end

  assign access_rdata = access_error ? '0 : read_value;

endmodule
