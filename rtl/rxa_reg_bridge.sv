// ============================================================================
// rxa_reg_bridge.sv : core side of the register access handshake
// ============================================================================
module rxa_reg_bridge (
  input  logic        clk,
  input  logic        rst,

  // Fabric side, held stable while the request is high
  input  logic        request,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Register file, fields held until the access is done
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;
  logic request_seen_low;
  logic pending;
  logic capture;

  // The request synchroniser has no reset, so it still follows the request
  // level when the core reset ends.
  rxa_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // After a core reset no access is taken until the request has been low,
  // so an access already performed before the reset is not repeated.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  // Capture of the held fields
  assign capture = request_sync && request_seen_low && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      pending      <= 1'b0;
    end else begin
      access_valid <= capture;
      if (capture) begin
        pending <= 1'b1;
      end else if (access_done) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_word  <= request_word;
      access_wdata <= request_wdata;
    end
  end

  // Response, loaded in the same edge as the acknowledge, which reaches the
  // fabric only through its synchroniser
  always_ff @(posedge clk) begin
    if (access_done) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
