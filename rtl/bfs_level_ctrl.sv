// Command sequencing, status and level counters of the engine.
module bfs_level_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_init,
  input  logic        cmd_level,
  input  logic [3:0]  engine_id,
  input  logic [15:0] vertex_limit,
  input  logic [20:0] root,
  // partitions
  output logic        lc_init,
  output logic        lc_level,
  output logic        lc_parity,
  output logic [15:0] lc_limit,
  output logic [3:0]  lc_root_valid,
  output logic [14:0] lc_root,
  input  logic [3:0]  lc_busy,
  input  logic [3:0]  lc_idle,
  input  logic [7:0]  pc_test,
  // spine
  input  logic        quiet,          // no lookup, pair or cancel of ours in the spine
  input  logic        found_pulse,
  input  logic        remote_pulse,
  // status
  output logic        busy,
  output logic        done,
  output logic [21:0] level,
  output logic [17:0] found,
  output logic [31:0] tests,
  output logic [31:0] remote,
  output logic [31:0] cycles
);

  // lc_busy answers a command only after the lc_ registers, the partition and the lc_busy registers.
  // BUSY is held for that time, with room for two more stages inside the partition.
  localparam logic [2:0] HOLD = 3'd4;

  logic       command;
  logic [2:0] hold;
  logic [3:0] busy_seen;
  logic [3:0] idle_seen;
  logic [7:0] test_seen;
  logic [3:0] test_count;
  logic       counting;

  assign command = cmd_init | cmd_level;

  // PARTITION INPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen  <= '0;
      idle_seen  <= '0;
      test_seen  <= '0;
      test_count <= '0;
    end else begin
      busy_seen  <= lc_busy;
      idle_seen  <= lc_idle;
      test_seen  <= pc_test;
      test_count <= 4'(test_seen[0]) + 4'(test_seen[1]) + 4'(test_seen[2]) + 4'(test_seen[3]) +
                    4'(test_seen[4]) + 4'(test_seen[5]) + 4'(test_seen[6]) + 4'(test_seen[7]);
    end
  end

  // PARTITION OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      lc_init       <= 1'b0;
      lc_level      <= 1'b0;
      lc_parity     <= 1'b0;
      lc_limit      <= '0;
      lc_root_valid <= '0;
      lc_root       <= '0;
    end else begin
      lc_init  <= cmd_init;
      lc_level <= cmd_level;
      if (cmd_init) begin
        lc_parity <= 1'b0;
      end else if (cmd_level) begin
        lc_parity <= ~level[0];
      end
      lc_limit <= (vertex_limit > 16'd32768) ? 16'd32768 : vertex_limit;
      for (int p = 0; p < 4; p++) begin
        lc_root_valid[p] <= (root[20:17] == engine_id) & (root[16:15] == 2'(p));
      end
      lc_root <= root[14:0];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
      done <= 1'b0;
    end else begin
      if (command) begin
        hold <= HOLD;
      end else if (hold != 3'd0) begin
        hold <= hold - 1'b1;
      end
      done <= ~command & ~busy & (&idle_seen) & quiet;
    end
  end

  assign busy = (hold != 3'd0) | (|busy_seen);

  // LEVEL AND COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      level    <= '0;
      found    <= '0;
      tests    <= '0;
      remote   <= '0;
      cycles   <= '0;
      counting <= 1'b0;
    end else if (command) begin
      level    <= cmd_level ? level + 1'b1 : 22'd0;
      found    <= '0;
      tests    <= '0;
      remote   <= '0;
      cycles   <= '0;
      counting <= cmd_level;
    end else begin
      found  <= found + 18'(found_pulse);
      tests  <= tests + 32'(test_count);
      remote <= remote + 32'(remote_pulse);
      if (counting && !done) begin
        cycles <= cycles + 1'b1;
      end
      if (done) begin
        counting <= 1'b0;
      end
    end
  end

endmodule
