// Four-phase request and acknowledge crossing of register accesses from fclk to clk.
module bfs_reg_cdc (
  // fclk side
  input  logic        fclk,
  input  logic        frst,
  input  logic        start,
  input  logic [3:0]  start_index,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        free,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,
  output logic        alive,
  // clk side
  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic [3:0]  acc_index,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  logic        request;
  logic        ack_seen;
  logic        alive_seen;
  logic [3:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        request_seen;
  logic        armed;
  logic        acknowledge;
  logic        alive_clk;
  logic        response_error;
  logic [31:0] response_rdata;

  // FCLK SIDE
  // After its own reset the acknowledge is taken as high until the real value has passed the synchronizer
  bfs_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (fclk),
    .rst (frst),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  // Not reset by the fabric reset, so a slave that leaves reset alone sees alive at once. The clk
  // domain holds the input low in its own reset, and frst_n's minimum length flushes both stages.
  bfs_sync #(
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (alive_clk),
    .q   (alive_seen)
  );

  // A pending request is dropped when the clk domain goes into reset
  always_ff @(posedge fclk) begin
    if (frst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen || !alive_seen) begin
      request <= 1'b0;
    end
  end

  // Held without reset and loaded only at launch, so a reset never changes an access that is being taken
  always_ff @(posedge fclk) begin
    if (start) begin
      held_index <= start_index;
      held_write <= start_write;
      held_wdata <= start_wdata;
    end
  end

  assign free       = ~request & ~ack_seen & alive_seen;
  assign done       = request & ack_seen;
  assign done_error = response_error;
  assign done_rdata = response_rdata;
  assign alive      = alive_seen;

  // CLK SIDE
  // After its own reset the request is taken as high, so a request left high is never taken as new
  bfs_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign acc_valid = request_seen & armed & ~acknowledge;
  assign acc_index = held_index;
  assign acc_write = held_write;
  assign acc_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      alive_clk   <= 1'b0;
    end else begin
      alive_clk <= 1'b1;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (acc_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      response_error <= acc_error;
      response_rdata <= acc_rdata;
    end
  end

endmodule
