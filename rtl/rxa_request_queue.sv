// ============================================================================
// rxa_request_queue.sv : eight-entry row request queue of one partition
// ============================================================================
module rxa_request_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [10:0] push_request,
  input  logic        pop,
  output logic        head_valid,
  output logic [10:0] head_request,
  output logic [2:0]  head_wait
);

  localparam int DEPTH = 8;

  logic [10:0] entries [DEPTH];
  logic [3:0]  count;
  logic [3:0]  write_slot;

  // Shift queue, so the head is always entry 0 and comes from a flop
  assign write_slot   = pop ? count - 4'd1 : count;
  assign head_valid   = (count != 4'd0);
  assign head_request = entries[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_slot == 4'(i))) begin
        entries[i] <= push_request;
      end else if (pop && (i < DEPTH - 1)) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // Cycles the head has lost arbitration
  always_ff @(posedge clk) begin
    if (rst) begin
      head_wait <= '0;
    end else if (pop || !head_valid) begin
      head_wait <= '0;
    end else if (head_wait != 3'd7) begin
      head_wait <= head_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
