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
  output logic [2:0]  head_wait,
  output logic        second_valid,
  output logic [10:0] second_request
);

  localparam int DEPTH = 8;

  logic [10:0] entries [DEPTH];
  logic [3:0]  count;
  logic [3:0]  count_hold;
  logic [3:0]  count_pop;
  logic [2:0]  wait_hold;

  // Shift queue, so the head is always entry 0 and comes from a flop
  assign head_request   = entries[0];
  assign second_request = entries[1];
  assign second_valid   = (count > 4'd1);

  // The pop arrives late in the cycle, so every next value is formed for
  // both cases and pop only selects between them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && (count == 4'(i + 1))) begin
          entries[i] <= push_request;
        end else if (i < DEPTH - 1) begin
          entries[i] <= entries[(i + 1) % DEPTH];
        end
      end else if (push && (count == 4'(i))) begin
        entries[i] <= push_request;
      end
    end
  end

  assign count_hold = count + 4'(push);
  assign count_pop  = count + 4'(push) - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else if (pop) begin
      count      <= count_pop;
      head_valid <= (count_pop != 4'd0);
    end else begin
      count      <= count_hold;
      head_valid <= (count_hold != 4'd0);
    end
  end

  // Cycles the head has lost arbitration
  assign wait_hold = (head_wait == 3'd7) ? head_wait : head_wait + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_wait <= '0;
    end else if (pop || !head_valid) begin
      head_wait <= '0;
    end else begin
      head_wait <= wait_hold;
    end
  end

  // The checks start with the first reset. A simulation from a random
  // state runs a few cycles before the reset reaches this module, and the
  // random state may break them there.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
