// Small queue whose oldest entry sits in the output register.
module bfs_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int BODY  = DEPTH - 1;
  localparam int PTR_W = $clog2(BODY);
  localparam int CNT_W = $clog2(BODY + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] body_count;
  logic [WIDTH-1:0] body [BODY];
  logic             pop;
  logic             head_open;
  logic             body_empty;
  logic             to_head;
  logic             to_body;
  logic             from_body;
  logic             head_load;
  logic [WIDTH-1:0] head_next;

  assign pop        = out_valid & out_ready;
  assign head_open  = ~out_valid | pop;
  assign body_empty = body_count == '0;
  assign to_head    = push & body_empty & head_open;
  assign to_body    = push & ~to_head;
  assign from_body  = head_open & ~body_empty;
  assign head_load  = from_body | to_head;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (head_open) begin
      out_valid <= head_load;
    end
  end

  // The head's clock gate opens whenever a word waits or arrives, and the ready only chooses between
  // that word and the held one. The port's ready then ends at flops and not at the gate, whose clock
  // runs ahead of theirs.
  assign head_next = from_body ? body[read_ptr] : push_data;

  bfs_gated_reg #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (push | ~body_empty),
    .d       (head_open ? head_next : out_data),
    .q       (out_data)
  );

  // BODY
  // Every push writes the entry at the write pointer, and only a push to the body counts it. An entry
  // past the count holds nothing, so the extra write is harmless, and it keeps out_ready away from the
  // entries' clock gates, whose enables would otherwise meet the gates' early clock.
  for (genvar i = 0; i < BODY; i++) begin : g_entry
    bfs_gated_reg #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (push && write_ptr == PTR_W'(i)),
      .d       (push_data),
      .q       (body[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      body_count <= '0;
    end else begin
      if (to_body) begin
        write_ptr <= (write_ptr == PTR_W'(BODY - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_body) begin
        read_ptr <= (read_ptr == PTR_W'(BODY - 1)) ? '0 : read_ptr + 1'b1;
      end
      body_count <= body_count + CNT_W'(to_body) - CNT_W'(from_body);
    end
  end

endmodule
