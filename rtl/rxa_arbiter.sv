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
  logic [PARTITIONS-1:0]                  head_valid;
  logic [PARTITIONS-1:0][10:0]            head_request;
  logic [PARTITIONS-1:0][2:0]             head_wait;
  logic [PARTITIONS-1:0]                  second_valid;
  logic [PARTITIONS-1:0][10:0]            second_request;
  logic [PARTITIONS-1:0][2:0]             head_bank;
  logic [PARTITIONS-1:0][7:0]             head_address;
  logic [PARTITIONS-1:0][BANKS-1:0]       head_bank_hot;
  logic [PARTITIONS-1:0]                  winner;
  logic [PARTITIONS-1:0]                  served;
  logic [BANKS-1:0][1:0]                  last_served;

  // Relations of the heads, registered from the previous cycle
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  same_bank;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  same_request;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  same_bank_next;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  same_request_next;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  turn_first;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  beats;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  wait_above;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  wait_equal;

  // Round-robin pointer of the bank of each head, one-hot
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  head_pointer;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]  head_pointer_next;

  // Next head of each queue when it keeps (0) or loses (1) its head
  logic [PARTITIONS-1:0][1:0][10:0]       candidate;

  // ==========================================================================
  // Request queues
  // ==========================================================================

  for (genvar q = 0; q < PARTITIONS; q++) begin : g_queue
    rxa_request_queue u_queue (
      .clk            (clk),
      .rst            (rst),
      .push           (request_valid[q]),
      .push_request   ({request_row[q], request_slice[q]}),
      .pop            (served[q]),
      .head_valid     (head_valid[q]),
      .head_request   (head_request[q]),
      .head_wait      (head_wait[q]),
      .second_valid   (second_valid[q]),
      .second_request (second_request[q])
    );

    assign head_bank[q]    = head_request[q][5:3];
    assign head_address[q] = {head_request[q][10:6], head_request[q][2:0]};

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign head_bank_hot[q][b] = (head_bank[q] == 3'(b));
    end

    assign candidate[q][0] = head_valid[q] ? head_request[q] : {request_row[q], request_slice[q]};
    assign candidate[q][1] = second_valid[q] ? second_request[q] : {request_row[q], request_slice[q]};
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Order after pointer p is p+1, p+2, p+3, p, so q goes before r when p
  // lies on the cyclic range from r to q-1.
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      for (int r = 0; r < PARTITIONS; r++) begin
        turn_first[q][r] = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (((p - r + PARTITIONS) % PARTITIONS) < ((q - r + PARTITIONS) % PARTITIONS)) begin
            turn_first[q][r] = turn_first[q][r] || head_pointer[q][p];
          end
        end
        wait_above[q][r] = (head_wait[q] > head_wait[r]);
        wait_equal[q][r] = (head_wait[q] == head_wait[r]);
        beats[q][r]      = wait_above[q][r] || (wait_equal[q][r] && turn_first[q][r]);
      end
    end
  end

  // Winner per bank: longest wait, then round robin after the last served
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      winner[q] = head_valid[q];
      for (int r = 0; r < PARTITIONS; r++) begin
        if ((r != q) && head_valid[r] && same_bank[q][r] && !beats[q][r]) begin
          winner[q] = 1'b0;
        end
      end
    end
  end

  // Merge of equal heads
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      served[q] = winner[q];
      for (int r = 0; r < PARTITIONS; r++) begin
        if ((r != q) && winner[r] && same_request[q][r]) begin
          served[q] = head_valid[q];
        end
      end
    end
  end

  // Bank reads
  always_comb begin
    bank_enable  = '0;
    bank_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (winner[q] && head_bank_hot[q][b]) begin
          bank_enable[b]  = 1'b1;
          bank_address[b] = bank_address[b] | head_address[q];
        end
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

  // ==========================================================================
  // Relations of the next heads
  // ==========================================================================

  // Every relation is formed for both outcomes of each queue, and this
  // cycle's grants only select among them.
  always_comb begin
    for (int q = 0; q < PARTITIONS; q++) begin
      for (int r = 0; r < PARTITIONS; r++) begin
        same_bank_next[q][r]    = (candidate[q][served[q]][5:3] == candidate[r][served[r]][5:3]);
        same_request_next[q][r] = (candidate[q][served[q]] == candidate[r][served[r]]);
      end
    end
  end

  // The pointer of a bank moves to this cycle's winner on it, if any
  always_comb begin
    logic [1:0][PARTITIONS-1:0] taken;
    logic [1:0][PARTITIONS-1:0] kept;
    logic [2:0]                 bank;

    for (int q = 0; q < PARTITIONS; q++) begin
      for (int k = 0; k < 2; k++) begin
        bank     = candidate[q][k][5:3];
        kept[k]  = '0;
        kept[k][last_served[bank]] = 1'b1;
        for (int s = 0; s < PARTITIONS; s++) begin
          taken[k][s] = winner[s] && (head_bank[s] == bank);
        end
      end
      head_pointer_next[q] = (|taken[served[q]]) ? taken[served[q]] : kept[served[q]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      same_bank    <= '0;
      same_request <= '0;
      head_pointer <= '0;
    end else begin
      same_bank    <= same_bank_next;
      same_request <= same_request_next;
      head_pointer <= head_pointer_next;
    end
  end

endmodule
