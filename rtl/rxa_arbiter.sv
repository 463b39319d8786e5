// ============================================================================
// rxa_arbiter.sv : row request queues and per-bank arbitration
// ============================================================================
module rxa_arbiter
  import rxa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Partition requests
  input  logic [PARTITIONS-1:0]        request_valid,
  input  logic [PARTITIONS-1:0][7:0]   request_row,
  input  logic [PARTITIONS-1:0][2:0]   request_slice,

  // Bank reads and deliveries of this cycle
  output logic [BANKS-1:0]             bank_enable,
  output logic [BANKS-1:0][7:0]        bank_address,
  output logic [PARTITIONS-1:0]        deliver,
  output logic [PARTITIONS-1:0][2:0]   deliver_bank
);

  // A request is {row, slice}; the bank is row[2:0] and the bank word is
  // {row[7:3], slice}.
  logic [PARTITIONS-1:0]        head_valid;
  logic [PARTITIONS-1:0][10:0]  head_request;
  logic [PARTITIONS-1:0][2:0]   head_wait;
  logic [PARTITIONS-1:0][2:0]   head_bank;
  logic [PARTITIONS-1:0][7:0]   head_address;
  logic [PARTITIONS-1:0]        winner;
  logic [PARTITIONS-1:0]        served;
  logic [BANKS-1:0][1:0]        last_served;

  // Request queues
  for (genvar q = 0; q < PARTITIONS; q++) begin : g_queue
    rxa_request_queue u_queue (
      .clk          (clk),
      .rst          (rst),
      .push         (request_valid[q]),
      .push_request ({request_row[q], request_slice[q]}),
      .pop          (served[q]),
      .head_valid   (head_valid[q]),
      .head_request (head_request[q]),
      .head_wait    (head_wait[q])
    );

    assign head_bank[q]    = head_request[q][5:3];
    assign head_address[q] = {head_request[q][10:6], head_request[q][2:0]};
  end

  // Winner per bank: longest wait, then round robin after the last served
  always_comb begin
    logic [1:0] pointer;
    logic [1:0] rank_self;
    logic [1:0] rank_other;
    logic       beats;

    for (int q = 0; q < PARTITIONS; q++) begin
      pointer   = last_served[head_bank[q]];
      rank_self = 2'(q) - pointer - 2'd1;
      winner[q] = head_valid[q];
      for (int r = 0; r < PARTITIONS; r++) begin
        rank_other = 2'(r) - pointer - 2'd1;
        beats = (head_wait[q] > head_wait[r])
              || ((head_wait[q] == head_wait[r]) && (rank_self < rank_other));
        if ((r != q) && head_valid[r] && (head_bank[r] == head_bank[q]) && !beats) begin
          winner[q] = 1'b0;
        end
      end
    end
  end

  // Merge of equal heads
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      served[q] = 1'b0;
      for (int r = 0; r < PARTITIONS; r++) begin
        if (winner[r] && (head_request[r] == head_request[q])) begin
          served[q] = head_valid[q];
        end
      end
    end
  end

  // Bank reads
  always_comb begin
    bank_enable  = '0;
    bank_address = '0;
    for (int q = 0; q < PARTITIONS; q++) begin
      if (winner[q]) begin
        bank_enable[head_bank[q]]  = 1'b1;
        bank_address[head_bank[q]] = head_address[q];
      end
    end
  end

  assign deliver      = served;
  assign deliver_bank = head_bank;

  // Round-robin pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= '0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (winner[q]) begin
          last_served[head_bank[q]] <= 2'(q);
        end
      end
    end
  end

endmodule
