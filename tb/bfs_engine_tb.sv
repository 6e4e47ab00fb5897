`timescale 1ns/1ps

module bfs_engine_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int LOOKUPS = 12;
  localparam int ROUND_TRIP = 7;           // local round trip of the specification
  localparam int ROUND_TRIP_LIMIT = 8;
  localparam int PORT_STAGES = 4;
  localparam int OPEN_LISTS = 16;
  localparam int CREDITS = 8;
  localparam int HELD_LEAST = 12;          // requests taken behind a blocked response port: input four, queue eight
  localparam int HELD_MOST = 16;           // and the port registers in front of them
  localparam int TESTS_LIMIT = 7920;       // tests per 1000 cycles in the workload
  localparam int STALL_CYCLES = 4000;      // a level with no traffic for this long has hung
  localparam int VISITED_LEVEL_CYCLES = 9; // CYCLES of a level that starts with every vertex visited
  localparam int MAX_LEVELS = 12;
  localparam int HEADER_WORDS = 16;
  localparam int MAX_RECORDS = 131072;
  localparam int MAX_NEIGHBORS = 49152;
  localparam int CASE_WORDS = 32768;
  localparam int LANE_RECORDS = 16384;
  localparam int MAX_INTERESTING = 8192;
  localparam int RING = 64;
  localparam int PENDING = 256;
  localparam int HISTORY = 262144;
  localparam int MAX_ERRORS = 25;
  localparam int SWEEP_WORDS = 512;        // one request to every word of both banks
  localparam int BURST_HOLD = 60;          // cycles of held cancel ready after each hit of a burst
  localparam int RECENT_BEATS = 4;
  localparam int GRANT_WAIT = 9;           // nine requesters share a bank round-robin
  localparam int CANCEL_GAP = 30;          // pause after the hit beat of the held cancel's list
  localparam int REOPEN_LATENCY = 40;      // first beat of that vertex's list in the next search
  localparam int HELD_POLLS = 8;
  localparam int FABRIC_EDGES = 8;         // fclk edges after frst_n rises at which an access is sampled
  localparam logic [63:0] MAGIC = 64'h4345413000000001;

  localparam logic [11:0] CMD_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] ENGINE_ADDR = 12'h008;
  localparam logic [11:0] LIMIT_ADDR = 12'h00C;
  localparam logic [11:0] ROOT_ADDR = 12'h010;
  localparam logic [11:0] LEVEL_ADDR = 12'h014;
  localparam logic [11:0] FOUND_ADDR = 12'h018;
  localparam logic [11:0] TESTS_ADDR = 12'h01C;
  localparam logic [11:0] REMOTE_ADDR = 12'h020;
  localparam logic [11:0] CYCLES_ADDR = 12'h024;
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam byte unsigned ROOT_LEVEL = 8'hFF;
  localparam byte unsigned FLAG_EXCLUSIVE = 8'h01;
  localparam byte unsigned FLAG_NO_GAP = 8'h02;
  localparam byte unsigned FLAG_HOLD_CANCEL = 8'h04;
  localparam byte unsigned FLAG_HOLD_BURST = 8'h08;

  localparam byte unsigned LIST_IDLE = 0;
  localparam byte unsigned LIST_OPEN = 1;
  localparam byte unsigned LIST_DONE = 2;

  // CLOCKS
  real clk_period;
  real fclk_period;
  real fclk_phase;
  real clk_skew;
  real fclk_skew;
  logic clk;
  logic fclk;
  int cycle = 0;
  int fcycle = 0;

  // DUT PORTS
  logic rst_n;
  logic frst_n;
  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  wire [20:0] scan_out;
  wire [7:0] ef_vtx_valid;
  logic [7:0] ef_vtx_ready;
  wire [167:0] ef_vtx_id;
  logic [7:0] ef_nbr_valid;
  wire [7:0] ef_nbr_ready;
  logic [7:0] ef_nbr_last;
  logic [167:0] ef_nbr_id;
  wire [7:0] ef_cancel_valid;
  logic [7:0] ef_cancel_ready;
  wire [167:0] ef_cancel_id;
  wire noc_req_o_valid;
  logic noc_req_o_ready;
  wire [20:0] noc_req_o_vertex;
  wire [7:0] noc_req_o_tag;
  logic noc_rsp_i_valid;
  wire noc_rsp_i_ready;
  logic [63:0] noc_rsp_i_word;
  logic [7:0] noc_rsp_i_tag;
  logic noc_req_i_valid;
  wire noc_req_i_ready;
  logic [20:0] noc_req_i_vertex;
  logic [7:0] noc_req_i_tag;
  wire noc_rsp_o_valid;
  logic noc_rsp_o_ready;
  wire [63:0] noc_rsp_o_word;
  wire [7:0] noc_rsp_o_tag;
  wire wb_valid;
  wire [63:0] wb_data;
  logic wb_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  wire ahb_hready;
  logic [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // The interconnect gives HREADY from the slave that owns the data phase, and holds it high when none
  // does, in reset too, since its data-phase select resets to none.
  bit bus_data_ours;
  assign ahb_hready = bus_data_ours ? ahb_hreadyout : 1'b1;

  bfs_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .fclk(fclk),
    .frst_n(frst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ef_vtx_valid(ef_vtx_valid),
    .ef_vtx_ready(ef_vtx_ready),
    .ef_vtx_id(ef_vtx_id),
    .ef_nbr_valid(ef_nbr_valid),
    .ef_nbr_ready(ef_nbr_ready),
    .ef_nbr_last(ef_nbr_last),
    .ef_nbr_id(ef_nbr_id),
    .ef_cancel_valid(ef_cancel_valid),
    .ef_cancel_ready(ef_cancel_ready),
    .ef_cancel_id(ef_cancel_id),
    .noc_req_o_valid(noc_req_o_valid),
    .noc_req_o_ready(noc_req_o_ready),
    .noc_req_o_vertex(noc_req_o_vertex),
    .noc_req_o_tag(noc_req_o_tag),
    .noc_rsp_i_valid(noc_rsp_i_valid),
    .noc_rsp_i_ready(noc_rsp_i_ready),
    .noc_rsp_i_word(noc_rsp_i_word),
    .noc_rsp_i_tag(noc_rsp_i_tag),
    .noc_req_i_valid(noc_req_i_valid),
    .noc_req_i_ready(noc_req_i_ready),
    .noc_req_i_vertex(noc_req_i_vertex),
    .noc_req_i_tag(noc_req_i_tag),
    .noc_rsp_o_valid(noc_rsp_o_valid),
    .noc_rsp_o_ready(noc_rsp_o_ready),
    .noc_rsp_o_word(noc_rsp_o_word),
    .noc_rsp_o_tag(noc_rsp_o_tag),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_credit(wb_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // RESULTS
  int errors = 0;
  bit finishing = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  task automatic finish_run();
    finishing = 1;
    $display("errors: %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  // RANDOM NUMBERS
  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // CASE DATA
  logic [63:0] case_mem [CASE_WORDS];
  string case_name;
  int engine_id;
  int vertex_limit;
  int active_limit;
  int root_id;
  int case_root;
  int case_levels;
  int record_count;
  int neighbor_count;
  int remote_count;
  int expect_scanned [MAX_LEVELS + 1];
  int expect_found [MAX_LEVELS + 1];
  longint expect_tests [MAX_LEVELS + 1];
  byte unsigned record_level [MAX_RECORDS];
  int record_length [MAX_RECORDS];
  int record_gap [MAX_RECORDS];
  byte unsigned record_flags [MAX_RECORDS];
  int record_parent [MAX_RECORDS];
  int record_start [MAX_RECORDS];
  int record_hit [MAX_RECORDS];
  int neighbor_id [MAX_NEIGHBORS];
  int interesting [MAX_INTERESTING];     // records with a list or a level, whose words remote requests favour
  int interesting_count;
  logic [63:0] remote_mask [int];
  int remote_latency [int];
  bit lane_neighbor [int];

  function automatic int lane_of(logic [20:0] vertex);
    return 2 * int'(vertex[16:15]) + int'(vertex[6]);
  endfunction

  function automatic int record_of(logic [20:0] vertex);
    if (int'(vertex[20:17]) != engine_id)
      return -1;
    if (int'(vertex[14:0]) >= active_limit)
      return -1;
    return int'(vertex[16:15]) * vertex_limit + int'(vertex[14:0]);
  endfunction

  function automatic logic [20:0] vertex_of(int record);
    int partition;
    int offset;
    partition = record / vertex_limit;
    offset = record % vertex_limit;
    return {4'(engine_id), 2'(partition), 15'(offset)};
  endfunction

  function automatic logic [20:0] beat_id(int record, int index);
    if (record_length[record] == 0)
      return vertex_of(record);
    return 21'(neighbor_id[record_start[record] + index]);
  endfunction

  function automatic bit beat_last(int record, int index);
    return record_length[record] == 0 || index >= record_length[record] - 1;
  endfunction

  task automatic load_case(input string name);
    int base;
    int line;
    int start;
    int record;
    bit sparse;
    int explicit_count;
    logic [63:0] key;
    case_name = name;
    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
    if (case_mem[0] !== MAGIC) begin
      fail($sformatf("case file tests/cases/%s.hex is missing or unreadable", name));
      finish_run();
    end
    engine_id = int'(case_mem[1][3:0]);
    vertex_limit = int'(case_mem[1][23:8]);
    active_limit = vertex_limit;
    case_levels = int'(case_mem[1][31:24]);
    root_id = int'(case_mem[1][52:32]);
    case_root = root_id;
    record_count = int'(case_mem[2][23:0]);
    neighbor_count = int'(case_mem[2][47:24]);
    remote_count = int'(case_mem[2][63:48]);
    sparse = case_mem[HEADER_WORDS - 1][63];
    explicit_count = sparse ? int'(case_mem[HEADER_WORDS - 1][23:0]) : record_count;
    for (int level = 1; level <= case_levels; level++) begin
      expect_scanned[level] = int'(case_mem[2 + level][19:0]);
      expect_found[level] = int'(case_mem[2 + level][39:20]);
      expect_tests[level] = longint'(case_mem[2 + level][63:40]);
    end
    if (record_count > MAX_RECORDS || record_count != 4 * vertex_limit) begin
      fail($sformatf("case %s has %0d records for a limit of %0d", name, record_count, vertex_limit));
      finish_run();
    end

    // Vertex records, every one or only those that differ from an unreached vertex without neighbors
    base = HEADER_WORDS;
    start = 0;
    for (int record = 0; record < record_count; record++) begin
      record_level[record] = 0;
      record_length[record] = 0;
      record_gap[record] = 0;
      record_flags[record] = 0;
      record_parent[record] = 0;
      record_start[record] = 0;
    end
    interesting_count = 0;
    for (int i = 0; i < explicit_count; i++) begin
      record = sparse ? int'(case_mem[base + 2 * i]) : i;
      line = sparse ? base + 2 * i + 1 : base + i;
      record_level[record] = case_mem[line][63:56];
      record_length[record] = int'(case_mem[line][55:40]);
      record_gap[record] = int'(case_mem[line][39:32]);
      record_flags[record] = case_mem[line][31:24];
      record_parent[record] = int'(case_mem[line][20:0]);
      record_start[record] = start;
      start += record_length[record];
      if ((record_level[record] != 0 || record_length[record] != 0) && interesting_count < MAX_INTERESTING) begin
        interesting[interesting_count] = record;
        interesting_count++;
      end
    end
    if (start != neighbor_count)
      fail($sformatf("case %s: lists hold %0d neighbors, header says %0d", name, start, neighbor_count));

    // Neighbor lists
    base += sparse ? 2 * explicit_count : explicit_count;
    for (int i = 0; i < neighbor_count; i++) begin
      line = base + i / 3;
      neighbor_id[i] = int'(case_mem[line][21 * (i % 3) +: 21]);
    end

    // Remote frontier words
    base += (neighbor_count + 2) / 3;
    remote_mask.delete();
    remote_latency.delete();
    for (int i = 0; i < remote_count; i++) begin
      key = case_mem[base + 2 * i];
      remote_mask[(int'(key[23:16]) << 16) | int'(key[14:0])] = case_mem[base + 2 * i + 1];
      if (key[47:32] != 0)
        remote_latency[int'(key[14:0])] = int'(key[47:32]);
    end

    index_case();
  endtask

  // Hit positions and remote neighbors of each lane
  function automatic void index_case();
    logic [20:0] neighbor;
    lane_neighbor.delete();
    for (int record = 0; record < record_count; record++) begin
      record_hit[record] = -1;
      for (int i = 0; i < record_length[record]; i++) begin
        neighbor = beat_id(record, i);
        if (record_level[record] != 0 && record_level[record] != ROOT_LEVEL && record_hit[record] < 0
            && int'(neighbor) == record_parent[record])
          record_hit[record] = i;
        if (int'(neighbor[20:17]) != engine_id)
          lane_neighbor[(lane_of(vertex_of(record)) << 21) | int'(neighbor)] = 1;
      end
      if (record_level[record] != 0 && record_level[record] != ROOT_LEVEL && record_hit[record] < 0)
        fail($sformatf("case %s: parent of %h is not in its list", case_name, vertex_of(record)));
    end
    $display("case %s: engine %0d, limit %0d, root %h, %0d levels, %0d vertices, %0d neighbors, %0d remote words",
             case_name, engine_id, vertex_limit, root_id, case_levels, record_count, neighbor_count, remote_count);
  endfunction

  // One unvisited vertex per partition, offset 0 on bank 0, each a child of the root. The list of lane
  // 0's vertex has the root first and, after a pause, three beats of other words, and its hit leaves a
  // cancel. The root lies above VERTEX_LIMIT, in word 10 of bank 0 of partition 0.
  task automatic cancel_case();
    int start;
    case_name = "cancel";
    engine_id = 9;
    vertex_limit = 1;
    active_limit = 1;
    case_levels = 1;
    root_id = {4'(engine_id), 2'd0, 8'd10, 1'b0, 6'd5};
    case_root = root_id;
    record_count = 4;
    start = 0;
    for (int record = 0; record < record_count; record++) begin
      record_level[record] = 1;
      record_parent[record] = root_id;
      record_gap[record] = (record == 0) ? CANCEL_GAP : 0;
      record_flags[record] = FLAG_NO_GAP;
      record_start[record] = start;
      record_length[record] = (record == 0) ? 4 : 1;
      neighbor_id[start] = root_id;
      for (int index = 1; index < record_length[record]; index++)
        neighbor_id[start + index] = {4'(engine_id), 2'd0, 8'(19 + index), 1'b0, 6'd0};
      start += record_length[record];
      interesting[record] = record;
    end
    interesting_count = record_count;
    neighbor_count = start;
    remote_count = 0;
    remote_mask.delete();
    remote_latency.delete();
    expect_scanned[1] = record_count;
    expect_found[1] = record_count;
    expect_tests[1] = record_count;
    index_case();
  endtask

  // Our frontier word as a remote request of either parity reads it
  function automatic logic [63:0] our_word(int level, bit parity, logic [20:0] vertex);
    logic [63:0] mask;
    int holds;
    int offset;
    int record;
    mask = '0;
    holds = (int'(parity) == level % 2) ? level - 1 : level;
    if (holds < 0)
      return mask;
    // INIT sets the bit of a local root in macro B whatever VERTEX_LIMIT is
    if (holds == 0) begin
      if (root_id[20:17] == 4'(engine_id) && 11'(root_id[16:6]) == vertex[16:6])
        mask[root_id[5:0]] = 1'b1;
      return mask;
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      offset = (int'(vertex[14:6]) << 6) | bit_index;
      if (offset < active_limit) begin
        record = int'(vertex[16:15]) * vertex_limit + offset;
        if (int'(record_level[record]) == holds)
          mask[bit_index] = 1'b1;
      end
    end
    return mask;
  endfunction

  // LEVEL STATE
  int level;                       // the engine's level as the bench expects it
  bit engine_ready;                // INIT has ended since the last rst_n
  int scan_record [LANES][LANE_RECORDS];
  int scan_count [LANES];
  int scan_next [LANES];
  bit wb_seen [MAX_RECORDS];
  int wb_total = 0;
  int beats_total = 0;
  int beats_base = 0;
  int beats_dropped = 0;           // beats that reached their lane after the test of its hit
  int dropped_base = 0;
  int wb_base;
  int remote_total = 0;
  int remote_base;
  int beat_level = -1;
  int lane_first_beat [LANES];
  int lane_last_beat [LANES];
  int level_found;
  longint level_tests;
  real last_activity_ns = 0.0;
  byte unsigned beats_at [HISTORY];

  // Expected scan, pairs and counts of a level
  function automatic void plan_level(int next_level);
    int partition;
    int bank;
    int record;
    int scanned;
    int found;
    longint tests;
    scanned = 0;
    found = 0;
    tests = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      partition = lane / 2;
      bank = lane % 2;
      scan_count[lane] = 0;
      scan_next[lane] = 0;
      for (int offset = 0; offset < active_limit; offset++) begin
        if (((offset >> 6) & 1) == bank) begin
          record = partition * vertex_limit + offset;
          if (int'(vertex_of(record)) == root_id)
            continue;
          if (record_level[record] != 0 && int'(record_level[record]) < next_level)
            continue;
          scan_record[lane][scan_count[lane]] = record;
          scan_count[lane]++;
          scanned++;
          if (int'(record_level[record]) == next_level) begin
            found++;
            tests += record_hit[record] + 1;
          end else begin
            tests += (record_length[record] == 0) ? 1 : record_length[record];
          end
        end
      end
    end
    for (int record = 0; record < record_count; record++)
      wb_seen[record] = 0;
    if (active_limit == vertex_limit && root_id == case_root && next_level >= 1 && next_level <= case_levels) begin
      if (scanned != expect_scanned[next_level] || found != expect_found[next_level] || tests != expect_tests[next_level])
        fail($sformatf("case %s level %0d: bench plans %0d/%0d/%0d scanned/found/tests, model says %0d/%0d/%0d",
                       case_name, next_level, scanned, found, tests, expect_scanned[next_level],
                       expect_found[next_level], expect_tests[next_level]));
    end
    level_found = found;
    level_tests = tests;
    wb_base = wb_total;
    beats_base = beats_total;
    dropped_base = beats_dropped;
    remote_base = remote_total;
  endfunction

  // KNOBS
  int fetch_latency_min;
  int fetch_latency_max;
  int fetch_gap_percent;
  int vtx_ready_percent;
  int cancel_ready_percent;
  int credit_delay_min;
  int credit_delay_max;
  bit credit_hold;
  int lookup_latency_min;
  int lookup_latency_max;
  int lookup_ready_percent;
  int end_hold;                    // cycles of held ready on noc_req_o and ef_vtx once BUSY clears
  bit lookup_hold;
  bit vertex_hold;
  bit engine_quiet;                // LEVEL_DONE or INIT has ended and no command has been written since
  int spurious_wanted = 0;
  int spurious_sent = 0;
  bit spurious_allowed;
  bit remote_enable;
  int remote_rate;
  int remote_parity_mode;          // 0 current, 1 either, 2 next
  int remote_tag_reuse;
  int remote_rsp_ready_percent;
  bit remote_rsp_hold;
  bit remote_words_unknown;
  bit remote_first_cycle;
  int remote_root_percent;         // requests aimed at the root's word
  int remote_bank;                 // frontier bank of every request, or -1 for any
  bit grant_watch;                 // noc_req_i held off no longer than one round of the bank's arbiter
  int credit_limit;                // credits returned since reset at which the receiver stops, or -1
  logic [LANES-1:0] cancel_block;  // ef_cancel_ready held low
  int close_id;                    // ID of the beat that closes a cut list, or -1 for its next neighbor

  // EDGE FETCHER
  int ring_record [LANES][RING];
  int ring_due [LANES][RING];
  int ring_head [LANES];
  int ring_count [LANES];
  int open_lists [LANES];
  bit list_active [LANES];
  int list_record [LANES];
  int list_beat [LANES];
  bit list_cut [LANES];
  int list_wait [LANES];
  byte unsigned list_state [MAX_RECORDS];
  bit list_skip [MAX_RECORDS];             // cut by a cancel before its first beat
  int time_hit [MAX_RECORDS];
  int time_open [MAX_RECORDS];             // first beat of the hit beat's slot, which a beat of the same word joins
  int time_last [MAX_RECORDS];
  int time_cancel [MAX_RECORDS];
  bit cancel_seen [MAX_RECORDS];
  int run_start [LANES];
  logic [14:0] run_word [LANES];
  bit vtx_was_valid [LANES];
  bit vtx_was_ready [LANES];
  logic [20:0] vtx_was_id [LANES];
  bit cancel_was_valid [LANES];
  bit cancel_was_ready [LANES];
  logic [20:0] cancel_was_id [LANES];
  int cancel_rise [LANES];
  int cancel_hold_until [LANES];
  int vertices_taken = 0;
  int cancels_cut = 0;
  int cancels_dropped = 0;
  int recent_record [LANES][RECENT_BEATS];
  int recent_cycle [LANES][RECENT_BEATS];
  int recent_next [LANES];
  int drop_watch [LANES];                 // list whose further beats the lane must drop
  int burst_hold_until [LANES];
  int burst_holds = 0;
  bit frozen [LANES];                     // no further beats of the open list until a reset
  int cut_bank = 0;
  int cut_wanted = 0;
  int cut_freezes = 0;
  int cut_cancels = 0;
  logic [7:0] next_vtx_ready;
  logic [7:0] next_nbr_valid;
  logic [7:0] next_nbr_last;
  logic [167:0] next_nbr_id;
  logic [7:0] next_nbr_closing;
  logic [7:0] next_cancel_ready;

  // Exclusive lists run with every other lane and the remote request port quiet
  int exclusive_state;             // 0 idle, 1 waiting for quiet, 2 running
  int exclusive_lane;
  int exclusive_record;
  int exclusive_quiet;
  bit exclusive_started;
  int round_trip_worst = 0;
  int round_trip_count = 0;
  bit round_trip_seen [LANES][LANES];

  function automatic bit exclusive_list(int record);
    return (record_flags[record] & FLAG_EXCLUSIVE) != 0 && int'(record_level[record]) == level;
  endfunction

  function automatic void fetch_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_head[lane] = 0;
      ring_count[lane] = 0;
      open_lists[lane] = 0;
      list_active[lane] = 0;
      list_cut[lane] = 0;
      list_wait[lane] = 0;
      vtx_was_valid[lane] = 0;
      vtx_was_ready[lane] = 0;
      cancel_was_valid[lane] = 0;
      cancel_was_ready[lane] = 0;
      cancel_rise[lane] = 0;
      cancel_hold_until[lane] = 0;
      burst_hold_until[lane] = 0;
      frozen[lane] = 0;
      drop_watch[lane] = -1;
      recent_next[lane] = 0;
      for (int i = 0; i < RECENT_BEATS; i++) begin
        recent_record[lane][i] = -1;
        recent_cycle[lane][i] = -1000;
      end
    end
    for (int record = 0; record < record_count; record++)
      list_reset(record);
    exclusive_state = 0;
    next_vtx_ready = '0;
    next_nbr_valid = '0;
    next_nbr_last = '0;
    next_nbr_id = '0;
    next_nbr_closing = '0;
    next_cancel_ready = '0;
  endfunction

  function automatic void list_reset(int record);
    list_state[record] = LIST_IDLE;
    time_hit[record] = -1;
    time_open[record] = -1;
    time_last[record] = -1;
    time_cancel[record] = -1;
    cancel_seen[record] = 0;
    list_skip[record] = 0;
  endfunction

  int trace_vertex = -1;

  function automatic void take_vertex(int lane, logic [20:0] vertex);
    int record;
    int slot;
    vertices_taken++;
    if (int'(vertex) == trace_vertex)
      $display("trace cycle %0d: lane %0d sends vertex %h on level %0d", cycle, lane, vertex, level);
    last_activity_ns = $realtime;
    if (scan_next[lane] >= scan_count[lane]) begin
      fail($sformatf("lane %0d sent vertex %h after its %0d vertices of level %0d", lane, vertex, scan_count[lane], level));
      record = record_of(vertex);
    end else begin
      record = scan_record[lane][scan_next[lane]];
      if (vertex !== vertex_of(record))
        fail($sformatf("lane %0d sent vertex %h, expected %h (its vertex %0d of level %0d)",
                       lane, vertex, vertex_of(record), scan_next[lane], level));
      scan_next[lane]++;
    end
    if (record < 0)
      return;
    list_reset(record);
    if (ring_count[lane] == RING) begin
      fail($sformatf("lane %0d: fetcher queue overflow", lane));
      return;
    end
    slot = (ring_head[lane] + ring_count[lane]) % RING;
    ring_record[lane][slot] = record;
    ring_due[lane][slot] = cycle + random_range(fetch_latency_min, fetch_latency_max);
    ring_count[lane]++;
    open_lists[lane]++;
    if (open_lists[lane] > OPEN_LISTS)
      fail($sformatf("lane %0d has %0d vertices whose lists have not ended", lane, open_lists[lane]));
  endfunction

  // A cancel rises at the port two or more cycles after the test of its hit, and a beat reaches its lane
  // two or more cycles after the port took it, so the list's beats taken from three cycles before the rise
  // on arrive after the test.
  function automatic void watch_drop(int lane, logic [20:0] vertex);
    int record;
    record = record_of(vertex);
    drop_watch[lane] = -1;
    if (record < 0)
      return;
    for (int i = 0; i < RECENT_BEATS; i++)
      if (recent_record[lane][i] == record && recent_cycle[lane][i] >= cycle - 3)
        beats_dropped++;
    if (list_active[lane] && list_record[lane] == record)
      drop_watch[lane] = record;
  endfunction

  // A wrong cancel still ends the open list of its vertex early, as the fetcher may do with any cancel
  function automatic void skip_list(int lane, int record);
    if (list_active[lane] && list_record[lane] == record) begin
      list_cut[lane] = 1;
      return;
    end
    for (int i = 0; i < ring_count[lane]; i++)
      if (ring_record[lane][(ring_head[lane] + i) % RING] == record)
        list_skip[record] = 1;
  endfunction

  function automatic void take_cancel(int lane, logic [20:0] vertex);
    int record;
    record = record_of(vertex);
    if (int'(vertex) == trace_vertex)
      $display("trace cycle %0d: lane %0d cancel of %h taken, rose in cycle %0d", cycle, lane, vertex, cancel_rise[lane]);
    if (record < 0 || lane_of(vertex) != lane) begin
      fail($sformatf("lane %0d cancelled %h, not one of its vertices", lane, vertex));
      return;
    end
    if (int'(record_level[record]) != level) begin
      fail($sformatf("lane %0d cancelled %h, which is not found on level %0d", lane, vertex, level));
      skip_list(lane, record);
      return;
    end
    if (cancel_seen[record]) begin
      fail($sformatf("lane %0d cancelled %h twice", lane, vertex));
      skip_list(lane, record);
      return;
    end
    if (list_state[record] == LIST_IDLE || time_hit[record] < 0) begin
      fail($sformatf("lane %0d cancelled %h before its hit beat was taken", lane, vertex));
      skip_list(lane, record);
      return;
    end
    cancel_seen[record] = 1;
    time_cancel[record] = cancel_rise[lane];
    if (cancel_rise[lane] - time_open[record] < PORT_STAGES + ROUND_TRIP)
      fail($sformatf("lane %0d: cancel of %h rose %0d cycles after the beat that opened the hit's slot, sooner than the round trip allows",
                     lane, vertex, cancel_rise[lane] - time_open[record]));
    if (record_hit[record] == record_length[record] - 1)
      fail($sformatf("lane %0d cancelled %h, whose hit was its last beat", lane, vertex));
    if (list_state[record] == LIST_DONE) begin
      if (time_last[record] <= time_open[record] + 6)
        fail($sformatf("lane %0d cancelled %h, whose last beat was taken %0d cycles after the hit's slot opened, before its test",
                       lane, vertex, time_last[record] - time_open[record]));
      cancels_dropped++;
    end else if (list_active[lane] && list_record[lane] == record) begin
      list_cut[lane] = 1;
      cancels_cut++;
    end else begin
      fail($sformatf("lane %0d cancelled %h, which is not its open list", lane, vertex));
    end
  endfunction

  function automatic void take_beat(int lane);
    int record;
    int index;
    record = list_record[lane];
    index = list_beat[lane];
    last_activity_ns = $realtime;
    if (int'(vertex_of(record)) == trace_vertex)
      $display("trace cycle %0d: lane %0d takes beat %0d %h%s of %h (ready %b%b)", cycle, lane, index,
               next_nbr_id[21 * lane +: 21], next_nbr_last[lane] ? " last" : "", vertex_of(record), ef_nbr_ready[lane], ef_nbr_valid[lane]);
    if (beat_level != level) begin
      beat_level = level;
      for (int other = 0; other < LANES; other++) begin
        lane_first_beat[other] = -1;
        lane_last_beat[other] = -1;
      end
    end
    beats_total++;
    if (cycle >= 0 && cycle < HISTORY)
      beats_at[cycle]++;
    if (lane_first_beat[lane] < 0)
      lane_first_beat[lane] = cycle;
    lane_last_beat[lane] = cycle;
    if (index == 0 || next_nbr_id[21 * lane + 6 +: 15] != run_word[lane]) begin
      run_start[lane] = cycle;
      run_word[lane] = next_nbr_id[21 * lane + 6 +: 15];
    end
    if (int'(record_level[record]) == level && index == record_hit[record] && !next_nbr_closing[lane]) begin
      time_hit[record] = cycle;
      time_open[record] = run_start[lane];
      if ((record_flags[record] & FLAG_HOLD_BURST) != 0) begin
        if (burst_hold_until[lane] < cycle)
          burst_holds++;
        burst_hold_until[lane] = cycle + BURST_HOLD;
      end
      if (cut_freezes < cut_wanted && lane % 2 == cut_bank && !next_nbr_last[lane]) begin
        frozen[lane] = 1;
        cut_freezes++;
      end
    end

    // Beats that reach the lane after the test of its hit are dropped uncounted
    if (drop_watch[lane] == record)
      beats_dropped++;
    recent_record[lane][recent_next[lane]] = record;
    recent_cycle[lane][recent_next[lane]] = cycle;
    recent_next[lane] = (recent_next[lane] + 1) % RECENT_BEATS;
    if (next_nbr_last[lane]) begin
      drop_watch[lane] = -1;
      list_state[record] = LIST_DONE;
      time_last[record] = cycle;
      list_active[lane] = 0;
      open_lists[lane]--;
      ring_head[lane] = (ring_head[lane] + 1) % RING;
      ring_count[lane]--;
    end else begin
      list_beat[lane]++;
      if (index == 0 && record_gap[record] != 0)
        list_wait[lane] = record_gap[record];
      else if ((record_flags[record] & FLAG_NO_GAP) == 0 && chance(fetch_gap_percent))
        list_wait[lane] = random_range(1, 4);
    end
    next_nbr_valid[lane] = 0;
  endfunction

  function automatic bit may_start(int lane, int record);
    if (!exclusive_list(record))
      return exclusive_state == 0;
    if (exclusive_state == 0) begin
      exclusive_state = 1;
      exclusive_lane = lane;
      exclusive_record = record;
      exclusive_quiet = 0;
      exclusive_started = 0;
      return 0;
    end
    if (exclusive_state == 2 && exclusive_lane == lane && exclusive_record == record && !exclusive_started) begin
      exclusive_started = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void present_beat(int lane);
    int record;
    if (next_nbr_valid[lane] || frozen[lane])
      return;
    if (!list_active[lane] && ring_count[lane] > 0) begin
      record = ring_record[lane][ring_head[lane]];
      if (ring_due[lane][ring_head[lane]] <= cycle && may_start(lane, record)) begin
        list_active[lane] = 1;
        list_record[lane] = record;
        list_beat[lane] = 0;
        list_cut[lane] = list_skip[record];
        list_wait[lane] = 0;
        list_state[record] = LIST_OPEN;
      end
    end
    if (!list_active[lane])
      return;
    if (exclusive_state != 0 && !(exclusive_state == 2 && exclusive_lane == lane))
      return;
    if (list_wait[lane] > 0) begin
      list_wait[lane]--;
      return;
    end
    record = list_record[lane];
    next_nbr_valid[lane] = 1;
    next_nbr_id[21 * lane +: 21] = beat_id(record, list_beat[lane]);
    next_nbr_last[lane] = beat_last(record, list_beat[lane]) || list_cut[lane];
    next_nbr_closing[lane] = list_cut[lane] && close_id >= 0;
    if (next_nbr_closing[lane])
      next_nbr_id[21 * lane +: 21] = 21'(close_id);
  endfunction

  // Exact cancel and round-trip checks of an exclusive list
  function automatic void judge_exclusive(int lane, int record);
    int hit;
    int last;
    int parent;
    int measured;
    hit = time_open[record];
    last = time_last[record];
    parent = record_parent[record];
    if (hit < 0) begin
      fail($sformatf("exclusive list of %h ended without its hit beat", vertex_of(record)));
      return;
    end
    if ((parent >> 17) != engine_id)
      return;
    if (last >= hit + 8 && !cancel_seen[record])
      fail($sformatf("lane %0d sent no cancel for %h although its last beat came %0d cycles after the hit's slot opened",
                     lane, vertex_of(record), last - hit));
    if (last <= hit + 6 && cancel_seen[record])
      fail($sformatf("lane %0d cancelled %h although its last beat came %0d cycles after the hit's slot opened",
                     lane, vertex_of(record), last - hit));
    if (cancel_seen[record]) begin
      measured = time_cancel[record] - hit - PORT_STAGES;
      round_trip_count++;
      round_trip_seen[lane][lane_of(21'(parent))] = 1;
      if (measured > round_trip_worst)
        round_trip_worst = measured;
      if (measured > ROUND_TRIP_LIMIT)
        fail($sformatf("lookup round trip %0d cycles from lane %0d to bank %0d, the limit is %0d",
                       measured, lane, lane_of(21'(parent)), ROUND_TRIP_LIMIT));
      else if (measured != ROUND_TRIP)
        fail($sformatf("lookup round trip %0d cycles from lane %0d to bank %0d, specified as %0d",
                       measured, lane, lane_of(21'(parent)), ROUND_TRIP));
    end
  endfunction

  function automatic void exclusive_step(bit traffic);
    int record;
    if (exclusive_state == 1) begin
      exclusive_quiet = traffic ? 0 : exclusive_quiet + 1;
      if (exclusive_quiet >= 24)
        exclusive_state = 2;
    end else if (exclusive_state == 2 && exclusive_started) begin
      record = exclusive_record;
      if ((record_flags[record] & FLAG_HOLD_CANCEL) != 0 && time_hit[record] >= 0 && cancel_hold_until[exclusive_lane] == 0)
        cancel_hold_until[exclusive_lane] = time_hit[record] + 40;
      if (list_state[record] == LIST_DONE && cycle >= time_last[record] + 24 && cycle >= time_hit[record] + 24
          && cycle >= cancel_hold_until[exclusive_lane] + 8 && !ef_cancel_valid[exclusive_lane]) begin
        judge_exclusive(exclusive_lane, record);
        cancel_hold_until[exclusive_lane] = 0;
        exclusive_state = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit traffic;
    if (!rst_n) begin
      fetch_reset();
    end else begin
      traffic = noc_req_i_valid || credit_hold || credit_count != 0;
      for (int lane = 0; lane < LANES; lane++) begin
        // Vertex channel
        if (vtx_was_valid[lane] && !vtx_was_ready[lane]
            && (!ef_vtx_valid[lane] || ef_vtx_id[21 * lane +: 21] !== vtx_was_id[lane]))
          fail($sformatf("lane %0d dropped or changed vertex %h before it was taken", lane, vtx_was_id[lane]));
        if (ef_vtx_valid[lane] && ef_vtx_ready[lane]) begin
          if (engine_quiet)
            fail($sformatf("lane %0d sent vertex %h after LEVEL_DONE", lane, ef_vtx_id[21 * lane +: 21]));
          take_vertex(lane, ef_vtx_id[21 * lane +: 21]);
        end
        vtx_was_valid[lane] = ef_vtx_valid[lane];
        vtx_was_ready[lane] = ef_vtx_ready[lane];
        vtx_was_id[lane] = ef_vtx_id[21 * lane +: 21];

        // Cancel channel
        if (cancel_was_valid[lane] && !cancel_was_ready[lane]
            && (!ef_cancel_valid[lane] || ef_cancel_id[21 * lane +: 21] !== cancel_was_id[lane]))
          fail($sformatf("lane %0d dropped or changed cancel %h before it was taken", lane, cancel_was_id[lane]));
        if (ef_cancel_valid[lane] && (!cancel_was_valid[lane] || cancel_was_ready[lane])) begin
          cancel_rise[lane] = cycle;
          watch_drop(lane, ef_cancel_id[21 * lane +: 21]);
          if (frozen[lane] && ef_cancel_id[21 * lane +: 21] === vertex_of(list_record[lane]))
            cut_cancels++;
        end
        if (ef_cancel_valid[lane] && ef_cancel_ready[lane])
          take_cancel(lane, ef_cancel_id[21 * lane +: 21]);
        cancel_was_valid[lane] = ef_cancel_valid[lane];
        cancel_was_ready[lane] = ef_cancel_ready[lane];
        cancel_was_id[lane] = ef_cancel_id[21 * lane +: 21];

        // Neighbor channel
        if (ef_nbr_valid[lane] && ef_nbr_ready[lane]) begin
          take_beat(lane);
          traffic = 1;
        end
        if (ef_nbr_valid[lane])
          traffic = 1;
        present_beat(lane);

        next_vtx_ready[lane] = !vertex_hold && chance(vtx_ready_percent);
        if (cancel_block[lane])
          next_cancel_ready[lane] = 0;
        else if (cycle < burst_hold_until[lane])
          next_cancel_ready[lane] = 0;
        else if (cancel_hold_until[lane] != 0 && cycle >= cancel_hold_until[lane] - 34 && cycle < cancel_hold_until[lane])
          next_cancel_ready[lane] = 0;
        else if (exclusive_state == 2 && exclusive_lane == lane)
          next_cancel_ready[lane] = 1;
        else
          next_cancel_ready[lane] = chance(cancel_ready_percent);
      end
      exclusive_step(traffic);
    end
    #(clk_skew);
    ef_vtx_ready = next_vtx_ready;
    ef_nbr_valid = next_nbr_valid;
    ef_nbr_last = next_nbr_last;
    ef_nbr_id = next_nbr_id;
    ef_cancel_ready = next_cancel_ready;
  end

  // REMOTE LOOKUPS OF OUR LANES
  bit tag_busy [256];
  int pending_tag [PENDING];
  int pending_due [PENDING];
  logic [63:0] pending_word [PENDING];
  int pending_count;
  bit response_shown;
  bit response_spurious;
  bit next_rsp_valid;
  logic [63:0] next_rsp_word;
  logic [7:0] next_rsp_tag;
  bit next_req_o_ready;
  bit req_o_was_valid;
  bit req_o_was_ready;
  logic [28:0] req_o_was;
  int lookups_outstanding;

  function automatic void lookup_reset();
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
    pending_count = 0;
    response_shown = 0;
    response_spurious = 0;
    next_rsp_valid = 0;
    next_rsp_word = '0;
    next_rsp_tag = '0;
    next_req_o_ready = 0;
    req_o_was_valid = 0;
    req_o_was_ready = 0;
    lookups_outstanding = 0;
  endfunction

  function automatic void take_lookup(logic [20:0] vertex, logic [7:0] tag);
    int word_key;
    int lane;
    lane = int'(tag[6:4]);
    remote_total++;
    last_activity_ns = $realtime;
    if (int'(vertex[20:17]) == engine_id)
      fail($sformatf("noc_req_o carries %h, a vertex of this engine", vertex));
    if (int'(tag[7]) != level % 2)
      fail($sformatf("noc_req_o tag %h has parity %0d on level %0d", tag, tag[7], level));
    if (int'(tag[3:0]) >= LOOKUPS)
      fail($sformatf("noc_req_o tag %h names slot %0d of %0d", tag, tag[3:0], LOOKUPS));
    if (close_id >= 0 && int'(vertex) == close_id)
      fail($sformatf("noc_req_o looks up %h for lane %0d, the ignored ID of a closing beat", vertex, lane));
    if (!lane_neighbor.exists((lane << 21) | int'(vertex)))
      fail($sformatf("noc_req_o looks up %h for lane %0d, which has no such neighbor", vertex, lane));
    if (tag_busy[tag])
      fail($sformatf("noc_req_o reuses tag %h while its response is outstanding", tag));
    if (pending_count == PENDING) begin
      fail("too many remote lookups outstanding");
      return;
    end
    tag_busy[tag] = 1;
    lookups_outstanding++;
    word_key = (level << 16) | int'(vertex[20:6]);
    pending_tag[pending_count] = int'(tag);
    pending_word[pending_count] = remote_mask.exists(word_key) ? remote_mask[word_key] : 64'd0;
    if (remote_latency.exists(int'(vertex[20:6])))
      pending_due[pending_count] = cycle + remote_latency[int'(vertex[20:6])];
    else
      pending_due[pending_count] = cycle + random_range(lookup_latency_min, lookup_latency_max);
    pending_count++;
  endfunction

  function automatic void show_response();
    int due;
    int pick;
    due = 0;
    for (int i = 0; i < pending_count; i++)
      if (pending_due[i] <= cycle)
        due++;
    if (due == 0) begin
      if (spurious_sent < spurious_wanted && spurious_allowed && pending_count == 0 && lookups_outstanding == 0) begin
        spurious_sent++;
        next_rsp_valid = 1;
        next_rsp_tag = 8'(random_word());
        next_rsp_word = chance(50) ? '1 : {random_word(), random_word()};
        response_shown = 1;
        response_spurious = 1;
      end
      return;
    end
    pick = random_range(0, due - 1);
    for (int i = 0; i < pending_count; i++) begin
      if (pending_due[i] <= cycle) begin
        if (pick == 0) begin
          next_rsp_valid = 1;
          next_rsp_tag = 8'(pending_tag[i]);
          next_rsp_word = pending_word[i];
          response_shown = 1;
          response_spurious = 0;
          pending_count--;
          pending_tag[i] = pending_tag[pending_count];
          pending_word[i] = pending_word[pending_count];
          pending_due[i] = pending_due[pending_count];
          return;
        end
        pick--;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_reset();
    end else begin
      if (req_o_was_valid && !req_o_was_ready && (!noc_req_o_valid || {noc_req_o_vertex, noc_req_o_tag} !== req_o_was))
        fail($sformatf("noc_req_o dropped or changed %h before it was taken", req_o_was));
      if (noc_req_o_valid && noc_req_o_ready) begin
        if (engine_quiet)
          fail($sformatf("noc_req_o sent %h after LEVEL_DONE", noc_req_o_vertex));
        take_lookup(noc_req_o_vertex, noc_req_o_tag);
      end
      req_o_was_valid = noc_req_o_valid;
      req_o_was_ready = noc_req_o_ready;
      req_o_was = {noc_req_o_vertex, noc_req_o_tag};

      if (noc_rsp_i_valid && noc_rsp_i_ready) begin
        if (!response_spurious) begin
          tag_busy[noc_rsp_i_tag] = 0;
          lookups_outstanding--;
        end
        last_activity_ns = $realtime;
        response_shown = 0;
        next_rsp_valid = 0;
      end
      if (!response_shown)
        show_response();
      next_req_o_ready = !lookup_hold && chance(lookup_ready_percent);
    end
    #(clk_skew);
    noc_req_o_ready = next_req_o_ready;
    noc_rsp_i_valid = next_rsp_valid;
    noc_rsp_i_word = next_rsp_word;
    noc_rsp_i_tag = next_rsp_tag;
  end

  // LOOKUPS OF OUR FRONTIER BY OTHER ENGINES
  int expect_tag [PENDING];
  logic [63:0] expect_word [PENDING];
  bit expect_known [PENDING];
  bit expect_parity [PENDING];
  int expect_head;
  int expect_count;
  bit request_shown;
  bit next_req_i_valid;
  logic [20:0] next_req_i_vertex;
  logic [7:0] next_req_i_tag;
  bit next_rsp_o_ready;
  bit rsp_o_was_valid;
  bit rsp_o_was_ready;
  logic [71:0] rsp_o_was;
  int requests_accepted = 0;
  int responses_checked = 0;
  int grant_wait = 0;
  int grant_wait_worst = 0;
  int accepted_while_held = 0;
  logic [7:0] last_request_tag = '0;
  int sweep_wanted = 0;
  int sweep_sent = 0;
  bit sweep_parity;
  int sweep_salt = 0;

  function automatic void request_reset();
    expect_head = 0;
    expect_count = 0;
    request_shown = 0;
    next_req_i_valid = 0;
    next_req_i_vertex = '0;
    next_req_i_tag = '0;
    next_rsp_o_ready = 0;
    rsp_o_was_valid = 0;
    rsp_o_was_ready = 0;
  endfunction

  function automatic int old_parity_waiting();
    int count;
    count = 0;
    for (int i = 0; i < expect_count; i++)
      if (int'(expect_parity[(expect_head + i) % PENDING]) != level % 2)
        count++;
    return count;
  endfunction

  function automatic void make_request();
    logic [20:0] favoured;
    bit parity;
    logic [14:0] offset;
    int span;
    int index;
    case (remote_parity_mode)
      0: parity = 1'(level % 2);
      1: parity = 1'(random_word());
      default: parity = 1'((level + 1) % 2);
    endcase
    if (sweep_sent < sweep_wanted) begin
      // Every word of both banks once, each sweep in other partitions
      index = sweep_sent % SWEEP_WORDS;
      parity = sweep_parity;
      next_req_i_vertex = {4'(random_word()), 2'(index / 2 + 2 * (index % 2) + sweep_salt), 8'(index / 2),
                           1'(index % 2), 6'(random_word())};
      sweep_sent++;
    end else begin
      span = (active_limit > 64) ? active_limit : 64;
      offset = chance(85) ? 15'(random_range(0, span - 1)) : 15'(random_word());
      next_req_i_vertex = {4'(random_word()), 2'(random_word()), offset};
      if (interesting_count > 0 && chance(50)) begin
        favoured = vertex_of(interesting[random_range(0, interesting_count - 1)]);
        next_req_i_vertex[16:0] = {favoured[16:6], 6'(random_word())};
      end
      if (remote_root_percent > 0 && chance(remote_root_percent))
        next_req_i_vertex[16:6] = 11'(root_id >> 6);
      if (remote_bank >= 0)
        {next_req_i_vertex[16:15], next_req_i_vertex[6]} = 3'(remote_bank);
    end
    if (chance(remote_tag_reuse))
      next_req_i_tag = {parity, chance(50) ? last_request_tag[6:0] : 7'h15};
    else
      next_req_i_tag = {parity, 7'(random_word())};
    last_request_tag = next_req_i_tag;
    next_req_i_valid = 1;
    request_shown = 1;
  endfunction

  always @(posedge clk) begin
    int slot;
    if (!rst_n) begin
      request_reset();
    end else begin
      if (rsp_o_was_valid && !rsp_o_was_ready && (!noc_rsp_o_valid || {noc_rsp_o_word, noc_rsp_o_tag} !== rsp_o_was))
        fail($sformatf("noc_rsp_o dropped or changed %h before it was taken", rsp_o_was));
      if (noc_req_i_valid && noc_req_i_ready) begin
        if (expect_count == PENDING) begin
          fail("remote request queue of the bench overflowed");
        end else begin
          slot = (expect_head + expect_count) % PENDING;
          expect_tag[slot] = int'(noc_req_i_tag);
          expect_parity[slot] = noc_req_i_tag[7];
          expect_known[slot] = engine_ready && !remote_words_unknown;
          expect_word[slot] = our_word(level, noc_req_i_tag[7], noc_req_i_vertex);
          expect_count++;
        end
        requests_accepted++;
        if (remote_rsp_hold)
          accepted_while_held++;
        request_shown = 0;
        next_req_i_valid = 0;
      end
      if (noc_rsp_o_valid && noc_rsp_o_ready) begin
        if (expect_count == 0) begin
          fail($sformatf("noc_rsp_o sent tag %h with no request waiting", noc_rsp_o_tag));
        end else begin
          if (int'(noc_rsp_o_tag) != expect_tag[expect_head])
            fail($sformatf("noc_rsp_o tag %h, expected %h (responses leave in request order)",
                           noc_rsp_o_tag, expect_tag[expect_head]));
          else if (expect_known[expect_head] && noc_rsp_o_word !== expect_word[expect_head])
            fail($sformatf("noc_rsp_o word %h for tag %h on level %0d, expected %h",
                           noc_rsp_o_word, noc_rsp_o_tag, level, expect_word[expect_head]));
          expect_head = (expect_head + 1) % PENDING;
          expect_count--;
          responses_checked++;
        end
      end
      rsp_o_was_valid = noc_rsp_o_valid;
      rsp_o_was_ready = noc_rsp_o_ready;
      rsp_o_was = {noc_rsp_o_word, noc_rsp_o_tag};

      // With the response port open, the input's oldest request waits for at most one grant of each
      // other requester, so noc_req_i_ready cannot stay low for longer
      if (grant_watch && noc_req_i_valid && !noc_req_i_ready) begin
        grant_wait++;
        if (grant_wait > grant_wait_worst)
          grant_wait_worst = grant_wait;
        if (grant_wait == GRANT_WAIT + 1)
          fail($sformatf("noc_req_i_ready low for more than %0d cycles with every request on bank %0d and noc_rsp_o_ready high",
                         GRANT_WAIT, remote_bank));
      end else begin
        grant_wait = 0;
      end
      if (remote_first_cycle && !request_shown) begin
        make_request();
        remote_first_cycle = 0;
      end
      if (!request_shown && exclusive_state == 0 && (sweep_sent < sweep_wanted || (remote_enable && chance(remote_rate))))
        make_request();
      next_rsp_o_ready = !remote_rsp_hold && chance(remote_rsp_ready_percent);
    end
    #(clk_skew);
    noc_req_i_valid = next_req_i_valid;
    noc_req_i_vertex = next_req_i_vertex;
    noc_req_i_tag = next_req_i_tag;
    noc_rsp_o_ready = next_rsp_o_ready;
  end

  // WRITEBACK RECEIVER
  int credit_due [RING];
  int credit_head;
  int credit_count;
  int pairs_received;
  int credits_given;
  int credits_returned;
  bit next_credit;

  function automatic void take_pair(logic [63:0] data);
    logic [20:0] vertex;
    logic [20:0] parent;
    logic [21:0] found_level;
    int record;
    vertex = data[20:0];
    parent = data[41:21];
    found_level = data[63:42];
    last_activity_ns = $realtime;
    record = record_of(vertex);
    if (record < 0) begin
      fail($sformatf("writeback of %h, not a vertex of this engine", vertex));
      return;
    end
    if (int'(record_level[record]) != level) begin
      fail($sformatf("writeback of %h with parent %h on level %0d, not expected on this level", vertex, parent, level));
      return;
    end
    if (wb_seen[record]) begin
      fail($sformatf("second writeback of %h", vertex));
      return;
    end
    wb_seen[record] = 1;
    wb_total++;
    if (int'(parent) != record_parent[record])
      fail($sformatf("writeback of %h with parent %h, expected %h", vertex, parent, 21'(record_parent[record])));
    if (int'(found_level) != level)
      fail($sformatf("writeback of %h with level %0d on level %0d", vertex, found_level, level));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_head = 0;
      credit_count = 0;
      pairs_received = 0;
      credits_given = 0;
      credits_returned = 0;
      next_credit = 0;
    end else begin
      if (wb_valid) begin
        if (engine_quiet)
          fail($sformatf("writeback of %h after LEVEL_DONE", wb_data[20:0]));
        if (pairs_received + 1 > CREDITS + credits_given)
          fail($sformatf("writeback without a credit: %0d pairs against %0d credits", pairs_received + 1, CREDITS + credits_given));
        pairs_received++;
        take_pair(wb_data);
        if (credit_count < RING) begin
          credit_due[(credit_head + credit_count) % RING] = cycle + random_range(credit_delay_min, credit_delay_max);
          credit_count++;
        end
      end
      if (wb_credit)
        credits_given++;
      next_credit = 0;
      if (credit_count > 0 && credit_due[credit_head] <= cycle && !credit_hold
          && (credit_limit < 0 || credits_returned < credit_limit)) begin
        next_credit = 1;
        credits_returned++;
        credit_head = (credit_head + 1) % RING;
        credit_count--;
      end
    end
    #(clk_skew);
    wb_credit = next_credit;
  end

  // OUTPUTS IN RESET
  int reset_edges;
  int released_edges;
  int last_reset_length;
  bit reset_acted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      released_edges = 0;
      last_reset_length = reset_edges;
    end else begin
      reset_edges = 0;
      released_edges++;
    end
    if (!test_mode && ((!rst_n && reset_edges >= 4) || (rst_n && released_edges <= 2 && last_reset_length >= 4))) begin
      reset_acted = 1;
      if (ef_vtx_valid !== '0 || ef_nbr_ready !== '0 || ef_cancel_valid !== '0 || noc_req_o_valid !== 1'b0
          || noc_rsp_i_ready !== 1'b0 || noc_req_i_ready !== 1'b0 || noc_rsp_o_valid !== 1'b0 || wb_valid !== 1'b0)
        fail($sformatf("a valid or ready output is high in reset: vtx %b nbr_ready %b cancel %b req_o %b rsp_i_ready %b req_i_ready %b rsp_o %b wb %b",
                       ef_vtx_valid, ef_nbr_ready, ef_cancel_valid, noc_req_o_valid, noc_rsp_i_ready,
                       noc_req_i_ready, noc_rsp_o_valid, wb_valid));
    end
  end

  // AHB MASTER
  logic [11:0] op_addr [256];
  bit op_write [256];
  logic [2:0] op_size [256];
  logic [1:0] op_trans [256];
  bit op_select [256];
  logic [31:0] op_wdata [256];
  int op_at [256];
  int op_sampled [256];
  int op_head;
  int op_tail;
  bit result_done [256];
  bit result_error [256];
  logic [31:0] result_rdata [256];
  bit address_valid;
  int address_id;
  bit data_valid;
  int data_id;
  bit error_first;
  bit ahb_checks;
  int frst_edges;
  int frst_released_edges;
  logic [11:0] next_haddr;
  logic [1:0] next_htrans;
  bit next_hwrite;
  logic [2:0] next_hsize;
  bit next_hsel;
  logic [31:0] next_hwdata;

  always @(posedge fclk) begin
    bit ready_now;
    bit bus_ready;
    bit resp_now;
    bit settled;
    fcycle++;
    ready_now = ahb_hreadyout;
    bus_ready = ahb_hready;
    resp_now = ahb_hresp;

    // Reset of the slave
    if (!frst_n) begin
      frst_edges++;
      frst_released_edges = 0;
    end else begin
      frst_edges = 0;
      frst_released_edges++;
    end
    if (!test_mode && !frst_n && frst_edges >= 3 && !data_valid && ahb_checks && (ready_now !== 1'b1 || resp_now !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b in fabric reset with no transfer pending", ready_now, resp_now));

    // Response protocol, except around a fabric reset, which may cut a response short
    settled = frst_n && frst_released_edges > 3;
    if (ahb_checks && settled) begin
      if (error_first && !(resp_now && ready_now))
        fail("ERROR response without its second cycle");
      if (resp_now && ready_now && !error_first)
        fail("ERROR response without its first cycle");
      if (!ready_now && !data_valid)
        fail("ahb_hreadyout low with no transfer in its data phase");
      if (resp_now !== 1'b0 && !data_valid)
        fail("ahb_hresp high with no transfer in its data phase");
    end
    error_first = resp_now && !ready_now;

    if (bus_ready) begin
      if (address_valid)
        op_sampled[address_id % 256] = fcycle;
      if (data_valid) begin
        result_done[data_id % 256] = 1;
        result_error[data_id % 256] = resp_now;
        result_rdata[data_id % 256] = ahb_hrdata;
      end
      data_valid = address_valid;
      data_id = address_id;
      address_valid = 0;
      if (op_head != op_tail && op_at[op_head % 256] <= fcycle) begin
        address_valid = 1;
        address_id = op_head;
        op_head++;
      end
    end
    if (address_valid) begin
      next_hsel = op_select[address_id % 256];
      next_haddr = op_addr[address_id % 256];
      next_htrans = op_trans[address_id % 256];
      next_hwrite = op_write[address_id % 256];
      next_hsize = op_size[address_id % 256];
    end else begin
      next_hsel = 0;
      next_htrans = TRANS_IDLE;
    end
    next_hwdata = data_valid ? op_wdata[data_id % 256] : 32'hDEAD_BEEF;
    #(fclk_skew);
    bus_data_ours = data_valid && op_select[data_id % 256] && op_trans[data_id % 256][1];
    ahb_hsel = next_hsel;
    ahb_haddr = next_haddr;
    ahb_htrans = next_htrans;
    ahb_hwrite = next_hwrite;
    ahb_hsize = next_hsize;
    ahb_hwdata = next_hwdata;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic ahb_issue(input logic [11:0] addr, input bit write, input logic [31:0] data, input logic [2:0] size,
                           input logic [1:0] trans, input bit select, input int at, output int id);
    id = op_tail;
    op_addr[id % 256] = addr;
    op_write[id % 256] = write;
    op_size[id % 256] = size;
    op_trans[id % 256] = trans;
    op_select[id % 256] = select;
    op_wdata[id % 256] = data;
    op_at[id % 256] = at;
    op_sampled[id % 256] = -1;
    result_done[id % 256] = 0;
    op_tail++;
  endtask

  task automatic ahb_wait(input int id);
    int waited;
    waited = 0;
    while (!result_done[id % 256]) begin
      @(posedge fclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AHB transfer to %h did not end", op_addr[id % 256]));
        finish_run();
      end
    end
  endtask

  task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] data, input logic [2:0] size,
                            output bit error, output logic [31:0] rdata);
    int id;
    ahb_issue(addr, write, data, size, TRANS_NONSEQ, 1, 0, id);
    ahb_wait(id);
    error = result_error[id % 256];
    rdata = result_rdata[id % 256];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    ahb_access(addr, 1, data, SIZE_WORD, error, rdata);
    if (error)
      fail($sformatf("write of %h to %h got ERROR", data, addr));
  endtask

  task automatic reg_write_error(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size, input string why);
    bit error;
    logic [31:0] rdata;
    ahb_access(addr, 1, data, size, error, rdata);
    if (!error)
      fail($sformatf("write of %h to %h (size %0d, %s) got OKAY, expected ERROR", data, addr, size, why));
  endtask

  task automatic reg_read_error(input logic [11:0] addr, input logic [2:0] size, input string why);
    bit error;
    logic [31:0] rdata;
    ahb_access(addr, 0, 0, size, error, rdata);
    if (!error)
      fail($sformatf("read of %h (size %0d, %s) got OKAY, expected ERROR", addr, size, why));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(addr, 0, 0, SIZE_WORD, error, data);
    if (error)
      fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // ENGINE CONTROL
  bit brief_levels = 0;            // BUSY, LEVEL_DONE and TESTS alone
  real level_write_start_ns;
  real level_write_end_ns;

  task automatic program_engine();
    reg_write(ENGINE_ADDR, 32'(engine_id));
    reg_write(LIMIT_ADDR, 32'(active_limit));
    reg_write(ROOT_ADDR, 32'(root_id));
    reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID");
    reg_expect(LIMIT_ADDR, 32'(active_limit), "VERTEX_LIMIT");
    reg_expect(ROOT_ADDR, 32'(root_id), "ROOT");
  endtask

  function automatic void check_status(logic [31:0] status);
    if (status[31:2] != 0)
      fail($sformatf("STATUS reads %h, bits 31:2 must be zero", status));
    if (status[1] && status[0])
      fail("STATUS shows LEVEL_DONE with BUSY");
  endfunction

  task automatic wait_not_busy(input int limit_cycles, output int busy_cycles);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      reg_read(STATUS_ADDR, status);
      check_status(status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("BUSY still set %0d cycles after the command", cycle - start));
        finish_run();
      end
    end while (status[0]);
    busy_cycles = cycle - start;
  endtask

  task automatic engine_init();
    int busy;
    logic [31:0] status;
    wait_spurious_idle();
    spurious_allowed = 0;
    level = 0;
    engine_ready = 0;
    engine_quiet = 0;
    plan_level(0);
    reg_write(CMD_ADDR, 32'd1);
    if (!brief_levels) begin
      reg_read(STATUS_ADDR, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS reads %h right after INIT, expected BUSY without LEVEL_DONE", status));
    end
    wait_not_busy(2000, busy);
    if (busy < 100)
      fail($sformatf("BUSY of INIT cleared within %0d cycles", busy));
    engine_ready = 1;
    engine_quiet = 1;
    spurious_allowed = 1;
    if (!brief_levels)
      reg_expect(LEVEL_ADDR, 0, "LEVEL after INIT");
  endtask

  function automatic int parity_waiting(int parity);
    int count;
    count = 0;
    for (int i = 0; i < expect_count; i++)
      if (int'(expect_parity[(expect_head + i) % PENDING]) == parity)
        count++;
    if (request_shown && int'(next_req_i_tag[7]) == parity)
      count++;
    return count;
  endfunction

  task automatic wait_spurious_idle();
    spurious_allowed = 0;
    while (response_shown && response_spurious)
      @(posedge fclk);
  endtask

  // Requests of the old parity must have been answered before the macros swap roles
  task automatic start_level(input int next_level);
    int start;
    wait_spurious_idle();
    remote_parity_mode = 2;
    start = cycle;
    while (parity_waiting(level % 2) != 0) begin
      @(posedge fclk);
      if (cycle - start > 20000) begin
        fail("remote requests of the old level never answered");
        finish_run();
      end
    end
    plan_level(next_level);
    level = next_level;
    engine_quiet = 0;
    remote_parity_mode = 0;
    level_write_start_ns = $realtime;
    reg_write(CMD_ADDR, 32'd2);
    level_write_end_ns = $realtime;
  endtask

  function automatic int widest_lane();
    int widest;
    widest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (scan_count[lane] > widest)
        widest = scan_count[lane];
    return widest;
  endfunction

  // Wait for LEVEL_DONE and check what the level left
  task automatic finish_level(input int done_level, input bit first_busy);
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    bit held;
    real done_ns;
    real lower;
    real upper;
    polls = 0;
    held = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
      check_status(status);
      if (polls == 1 && first_busy && status[1:0] != 2'b01)
        fail($sformatf("STATUS reads %h right after LEVEL, expected BUSY", status));
      if (end_hold > 0 && !status[0] && !held) begin
        // Ports held once the scanners are done, so the last lookups and vertices wait there
        held = 1;
        lookup_hold = 1;
        vertex_hold = 1;
        fork
          begin
            repeat (end_hold) @(posedge clk);
            lookup_hold = 0;
            vertex_hold = 0;
          end
        join_none
      end
      if (($realtime - last_activity_ns) / clk_period > STALL_CYCLES && ($realtime - level_write_end_ns) / clk_period > STALL_CYCLES) begin
        fail($sformatf("level %0d stalled: no vertex, beat, pair or lookup for %0d cycles", done_level, STALL_CYCLES));
        finish_run();
      end
      if (errors > MAX_ERRORS)
        finish_run();
    end while (!status[1]);
    done_ns = $realtime;
    engine_quiet = 1;
    if (noc_req_o_valid || ef_vtx_valid != 0)
      fail($sformatf("LEVEL_DONE with a lookup or a vertex waiting at the ports (noc_req_o %b, ef_vtx %b)",
                     noc_req_o_valid, ef_vtx_valid));
    level_end_checks(done_level);

    if (!brief_levels) begin
      reg_expect(LEVEL_ADDR, 32'(done_level), "LEVEL");
      reg_expect(FOUND_ADDR, 32'(level_found), "FOUND");
    end
    // TESTS also counts beats that reach a slot between the hit beat and its test, so it is held to a range
    reg_read(TESTS_ADDR, data);
    if (longint'(data) < level_tests || longint'(data) > longint'(beats_total - beats_base - (beats_dropped - dropped_base)))
      fail($sformatf("TESTS reads %0d, expected between %0d and the %0d beats taken less %0d that came after their hit's test",
                     data, level_tests, beats_total - beats_base, beats_dropped - dropped_base));
    if (brief_levels) begin
      spurious_allowed = 1;
      return;
    end
    reg_expect(REMOTE_ADDR, 32'((remote_total - remote_base)), "REMOTE");
    reg_read(CYCLES_ADDR, data);
    lower = (last_activity_ns > level_write_end_ns) ? (last_activity_ns - level_write_end_ns) / clk_period - 4.0 : 0.0;
    upper = (done_ns - level_write_start_ns) / clk_period + 4.0;
    if (real'(data) < lower || real'(data) > upper)
      fail($sformatf("CYCLES reads %0d, expected between %0.0f and %0.0f", data, lower, upper));
    // With nothing to send, every group of the visited summary is full, so the scan costs its register stages alone
    if (scan_total() == 0 && data != VISITED_LEVEL_CYCLES)
      fail($sformatf("CYCLES reads %0d on a level with every vertex visited, expected %0d", data, VISITED_LEVEL_CYCLES));
    reg_expect(CYCLES_ADDR, data, "CYCLES after LEVEL_DONE");
    reg_expect(STATUS_ADDR, 32'h2, "STATUS after LEVEL_DONE");
    spurious_allowed = 1;
    $display("level %0d: %0d vertices, %0d pairs, %0d tests, %0d remote lookups, %0d cycles, %0d polls",
             done_level, scan_total(), (wb_total - wb_base), level_tests, (remote_total - remote_base), data, polls);
  endtask

  task automatic engine_level(input int next_level);
    start_level(next_level);
    finish_level(next_level, widest_lane() >= 48);
  endtask

  function automatic bit lanes_finished();
    for (int lane = 0; lane < LANES; lane++)
      if (scan_next[lane] != scan_count[lane] || open_lists[lane] != 0)
        return 0;
    return lookups_outstanding == 0;
  endfunction

  function automatic int scan_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += scan_count[lane];
    return total;
  endfunction

  function automatic void level_end_checks(int done_level);
    int missing;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scan_next[lane] != scan_count[lane])
        fail($sformatf("LEVEL_DONE with lane %0d having sent %0d of %0d vertices", lane, scan_next[lane], scan_count[lane]));
      if (open_lists[lane] != 0)
        fail($sformatf("LEVEL_DONE with %0d lists of lane %0d not ended", open_lists[lane], lane));
    end
    if (lookups_outstanding != 0)
      fail($sformatf("LEVEL_DONE with %0d remote lookups outstanding", lookups_outstanding));
    missing = 0;
    for (int record = 0; record < record_count; record++) begin
      if (int'(record_level[record]) == done_level && !wb_seen[record] && record % vertex_limit < active_limit) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("LEVEL_DONE without the pair of %h (parent %h)", vertex_of(record), 21'(record_parent[record])));
      end
    end
    if ((wb_total - wb_base) != level_found)
      fail($sformatf("level %0d gave %0d pairs, expected %0d", done_level, (wb_total - wb_base), level_found));
  endfunction

  task automatic run_case_levels(input int first, input int last);
    for (int next_level = first; next_level <= last; next_level++)
      engine_level(next_level);
  endtask

  // RESETS
  task automatic start_resets();
    rst_n = 0;
    frst_n = 0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_skew);
        rst_n = 1;
      end
      begin
        repeat (12) @(posedge fclk);
        #(fclk_skew);
        frst_n = 1;
      end
    join
    repeat (4) @(posedge fclk);
    ahb_checks = 1;

    // The fabric side learns that the engine left reset only through its synchronizers
    repeat (4) @(posedge clk);
    repeat (8) @(posedge fclk);
  endtask

  task automatic pulse_rst(input int edges);
    @(posedge clk);
    #(clk_skew);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(clk_skew);
    rst_n = 1;
  endtask

  task automatic pulse_frst(input int edges);
    @(posedge fclk);
    #(fclk_skew);
    frst_n = 0;
    repeat (edges) @(posedge fclk);
    #(fclk_skew);
    frst_n = 1;
  endtask

  task automatic wait_remote_idle();
    int start;
    start = cycle;
    while (expect_count != 0 || request_shown) begin
      @(posedge fclk);
      if (cycle - start > 20000) begin
        fail("remote requests never answered");
        finish_run();
      end
    end
  endtask

  // One remote request of the given parity to every word of both banks
  task automatic sweep_frontier(input bit parity);
    int start;
    sweep_parity = parity;
    sweep_salt++;
    sweep_wanted += SWEEP_WORDS;
    start = cycle;
    while (sweep_sent != sweep_wanted) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("sweep of remote requests never ended");
        finish_run();
      end
    end
  endtask

  // KNOB SETS
  task automatic quiet_knobs();
    fetch_latency_min = 6;
    fetch_latency_max = 6;
    fetch_gap_percent = 0;
    vtx_ready_percent = 100;
    cancel_ready_percent = 100;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credit_hold = 0;
    lookup_latency_min = 4;
    lookup_latency_max = 12;
    lookup_ready_percent = 100;
    remote_enable = 0;
    remote_rate = 0;
    remote_parity_mode = 0;
    remote_tag_reuse = 0;
    remote_rsp_ready_percent = 100;
    remote_rsp_hold = 0;
    remote_words_unknown = 0;
    remote_first_cycle = 0;
    remote_root_percent = 0;
    remote_bank = -1;
    grant_watch = 0;
    credit_limit = -1;
    cancel_block = '0;
    close_id = -1;
    end_hold = 0;
    lookup_hold = 0;
    vertex_hold = 0;
  endtask

  task automatic busy_knobs();
    fetch_latency_min = 2;
    fetch_latency_max = 40;
    fetch_gap_percent = 10;
    vtx_ready_percent = 80;
    cancel_ready_percent = 70;
    credit_delay_min = 1;
    credit_delay_max = 16;
    lookup_latency_min = 3;
    lookup_latency_max = 60;
    lookup_ready_percent = 70;
    remote_enable = 1;
    remote_rate = 20;
    remote_parity_mode = 0;
    remote_tag_reuse = 20;
    remote_rsp_ready_percent = 70;
  endtask

  // THROUGHPUT
  longint window_beats;
  longint window_cycles;

  function automatic void measure_window(int margin);
    int start;
    int stop;
    start = -1;
    stop = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_first_beat[lane] < 0)
        return;
      if (start < 0 || lane_first_beat[lane] > start)
        start = lane_first_beat[lane];
      if (stop < 0 || lane_last_beat[lane] < stop)
        stop = lane_last_beat[lane];
    end
    start += margin;
    stop -= margin;
    if (stop <= start || stop >= HISTORY)
      return;
    for (int at = start; at < stop; at++)
      window_beats += beats_at[at];
    window_cycles += stop - start;
  endfunction

  task automatic throughput_run(input string name, input string figure, input int least);
    longint rate;
    quiet_knobs();
    load_case(name);
    start_resets();
    program_engine();
    engine_init();
    window_beats = 0;
    window_cycles = 0;
    for (int next_level = 1; next_level <= case_levels; next_level++) begin
      engine_level(next_level);
      measure_window(32);
    end
    if (window_cycles < 1000) begin
      fail($sformatf("steady window of %0d cycles is too short to measure", window_cycles));
    end else begin
      rate = (window_beats * 1000) / window_cycles;
      $display("FIGURE %s %0d", figure, rate);
      if (least > 0 && rate < least)
        fail($sformatf("%0d tests per 1000 cycles, the limit is %0d", rate, least));
    end
    $display("%s: %0d beats in a steady window of %0d cycles", name, window_beats, window_cycles);
  endtask

  // TESTS
  task automatic test_workload();
    throughput_run("workload", "tests_per_kcycle", TESTS_LIMIT);
    if (cancels_cut + cancels_dropped != 0)
      fail("the workload's lists hit only on their last beat, yet cancels were sent");
  endtask

  task automatic test_uniform();
    throughput_run("uniform", "tests_per_kcycle_uniform", 0);

    // Level 1 again, with a remote request in every cycle while the lanes load all eight banks. The
    // requests go to one bank at a time, each bank in turn for 256 cycles.
    engine_init();
    remote_bank = 0;
    remote_rate = 100;
    remote_enable = 1;
    grant_watch = 1;
    fork
      engine_level(1);
      while (!engine_quiet) begin
        repeat (256) @(posedge clk);
        remote_bank = (remote_bank + 1) % LANES;
      end
    join
    grant_watch = 0;
    remote_enable = 0;
    wait_remote_idle();
    $display("uniform: %0d remote requests, each bank in turn, noc_req_i_ready low for at most %0d cycles",
             requests_accepted, grant_wait_worst);
  endtask

  task automatic test_latency();
    logic [31:0] status;
    quiet_knobs();
    fetch_latency_min = 2;
    fetch_latency_max = 8;
    load_case("latency");
    start_resets();
    program_engine();
    engine_init();
    engine_level(1);

    // The exclusive lists keep level 2 busy for thousands of cycles
    start_level(2);
    repeat (200) @(posedge clk);
    reg_read(STATUS_ADDR, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS reads %h during level 2, expected BUSY", status));
    reg_write_error(CMD_ADDR, 32'd2, SIZE_WORD, "LEVEL while BUSY");
    reg_write_error(CMD_ADDR, 32'd1, SIZE_WORD, "INIT while BUSY");
    reg_write_error(ENGINE_ADDR, 32'(engine_id), SIZE_WORD, "ENGINE_ID while BUSY");
    reg_write_error(LIMIT_ADDR, 32'(active_limit), SIZE_WORD, "VERTEX_LIMIT while BUSY");
    reg_write_error(ROOT_ADDR, 32'(root_id), SIZE_WORD, "ROOT while BUSY");
    reg_expect(LEVEL_ADDR, 32'd2, "LEVEL after LEVEL while BUSY");
    finish_level(2, 0);
    engine_level(3);

    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < LANES; bank++)
        if (!round_trip_seen[lane][bank])
          fail($sformatf("no round trip measured from lane %0d to bank %0d", lane, bank));
    $display("FIGURE lookup_rt_cycles %0d", round_trip_worst);
    $display("latency: %0d round trips measured, worst %0d", round_trip_count, round_trip_worst);
  endtask

  task automatic test_lists();
    quiet_knobs();
    busy_knobs();
    remote_rate = 10;
    end_hold = 300;
    load_case("lists");
    start_resets();
    program_engine();
    engine_init();
    run_case_levels(1, 2);

    // Credits withheld through level 3, so LEVEL_DONE waits for the writeback queue
    while (credit_count != 0)
      @(posedge clk);
    credit_hold = 1;
    fork
      engine_level(3);
      begin
        repeat (1500) @(posedge clk);
        credit_hold = 0;
      end
    join
    run_case_levels(4, case_levels);
    if (round_trip_count < 5)
      fail($sformatf("only %0d exclusive lists measured", round_trip_count));
    if (cancels_cut == 0 || cancels_dropped == 0)
      fail($sformatf("cancels cut %0d lists and met %0d finished ones, both kinds expected", cancels_cut, cancels_dropped));
    if (burst_holds == 0)
      fail("no burst of cancels was held");
    $display("lists: %0d cancels cut a list, %0d met a finished list, %0d exact round trips",
             cancels_cut, cancels_dropped, round_trip_count);
  endtask

  task automatic test_levels();
    int busiest;
    int last_found;
    int base;
    int start;
    quiet_knobs();
    busy_knobs();
    load_case("levels_local");
    start_resets();
    program_engine();
    engine_init();
    last_found = 0;
    for (int next_level = 1; next_level <= case_levels; next_level++)
      if (expect_found[next_level] > 0)
        last_found = next_level;
    if (expect_found[last_found] < CREDITS)
      fail($sformatf("case levels_local ends with %0d pairs on level %0d, too few to spend the credits",
                     expect_found[last_found], last_found));
    for (int next_level = 1; next_level <= case_levels; next_level++) begin
      // The receiver returns only the credits that the last level's pairs need beyond the eight it
      // holds, so the engine ends the case with no credit left
      if (next_level == last_found) begin
        while (credit_count != 0)
          @(posedge clk);
        repeat (4) @(posedge clk);
        credit_limit = credits_returned + expect_found[last_found] - CREDITS;
      end
      engine_level(next_level);

      // Between levels both parities are read, and the dropped responses arrive
      remote_parity_mode = 1;
      spurious_wanted += 3;
      repeat (60) @(posedge clk);
      remote_parity_mode = 0;
    end
    remote_enable = 0;
    wait_remote_idle();

    load_case("levels_remote");
    program_engine();
    engine_init();
    remote_enable = 1;
    busiest = 1;
    for (int next_level = 1; next_level <= case_levels; next_level++)
      if (expect_found[next_level] > expect_found[busiest])
        busiest = next_level;
    for (int next_level = 1; next_level <= case_levels; next_level++) begin
      if (next_level == 1) begin
        // Still without credits, the pairs of level 1 wait in the writeback queue once the lanes are
        // done, and LEVEL_DONE waits for them
        fork
          engine_level(next_level);
          begin
            base = pairs_received;
            wait (level == next_level);
            while (!lanes_finished())
              @(posedge clk);
            repeat (200) @(posedge clk);
            if (engine_quiet)
              fail("LEVEL_DONE while pairs waited for credits");
            if (pairs_received != base)
              fail($sformatf("%0d pairs left while the receiver held back every credit", pairs_received - base));
            credit_limit = -1;
          end
        join
      end else if (next_level != busiest) begin
        engine_level(next_level);
      end else begin
        // With credits withheld from a full count, exactly eight pairs leave
        while (credit_count != 0)
          @(posedge clk);
        repeat (4) @(posedge clk);
        credit_hold = 1;
        fork
          engine_level(next_level);
          begin
            base = pairs_received;
            start = cycle;
            while (pairs_received - base < CREDITS && cycle - start < 4000)
              @(posedge clk);
            repeat (200) @(posedge clk);
            if (pairs_received - base != CREDITS)
              fail($sformatf("%0d pairs left while credits were withheld, expected %0d", pairs_received - base, CREDITS));
            credit_hold = 0;
          end
        join
      end
      remote_parity_mode = 2;
      repeat (30) @(posedge fclk);
      remote_parity_mode = 0;
    end
    remote_enable = 0;
    wait_remote_idle();
  endtask

  task automatic test_wide();
    quiet_knobs();
    fetch_latency_min = 2;
    fetch_latency_max = 10;
    cancel_ready_percent = 90;
    credit_delay_max = 6;
    remote_enable = 1;
    remote_rate = 20;
    remote_tag_reuse = 20;
    remote_rsp_ready_percent = 80;
    load_case("wide");
    start_resets();
    program_engine();

    // Values above 32768 act as 32768
    reg_write(LIMIT_ADDR, 32'hFFFF);
    reg_expect(LIMIT_ADDR, 32'hFFFF, "VERTEX_LIMIT");
    engine_init();

    // Every word of the macro just written is read, and at the end every word of the other one as well
    for (int next_level = 1; next_level <= case_levels; next_level++) begin
      engine_level(next_level);
      sweep_frontier(1'((next_level + 1) % 2));
      if (next_level == case_levels)
        sweep_frontier(1'(next_level % 2));
      remote_parity_mode = 1;
      repeat (60) @(posedge clk);
      remote_parity_mode = 0;
    end

    // The root's word of macro B keeps its bit after its valid bit was cleared
    remote_rate = 100;
    remote_root_percent = 100;
    remote_parity_mode = 1;
    repeat (40) @(posedge clk);
    remote_parity_mode = 0;
    remote_enable = 0;
    wait_remote_idle();

    // One more level finds nothing. Its next frontier, macro A, still holds the words of level 1 behind
    // cleared valid bits, and four sweeps read every word of it in every partition as zero.
    start_level(case_levels + 1);
    repeat (4)
      sweep_frontier(1'((case_levels + 2) % 2));
    finish_level(case_levels + 1, 0);
    wait_remote_idle();
  endtask

  task automatic test_stress();
    quiet_knobs();
    busy_knobs();
    fetch_latency_min = 1;
    fetch_latency_max = 80;
    fetch_gap_percent = 30;
    vtx_ready_percent = 50;
    cancel_ready_percent = 40;
    credit_delay_min = 1;
    credit_delay_max = 40;
    lookup_latency_min = 1;
    lookup_latency_max = 150;
    lookup_ready_percent = 40;
    remote_rate = 40;
    remote_tag_reuse = 40;
    remote_rsp_ready_percent = 40;
    end_hold = 200;
    load_case("lists");
    start_resets();
    program_engine();
    engine_init();
    for (int next_level = 1; next_level <= case_levels; next_level++) begin
      engine_level(next_level);
      remote_parity_mode = 1;
      spurious_wanted += 2;
      repeat (40) @(posedge clk);
      remote_parity_mode = 0;
    end
    remote_enable = 0;
    wait_remote_idle();
  endtask

  task automatic test_remote();
    int held_base;
    quiet_knobs();
    busy_knobs();
    remote_rate = 50;
    remote_tag_reuse = 50;
    end_hold = 250;
    load_case("small");
    start_resets();
    program_engine();
    engine_init();

    // Level 0: macro A is empty and B holds the root
    remote_parity_mode = 1;
    repeat (200) @(posedge clk);
    remote_parity_mode = 2;
    repeat (100) @(posedge clk);
    remote_parity_mode = 0;
    engine_level(1);

    // Requests of the new parity wait behind a blocked response port across our own LEVEL
    remote_parity_mode = 2;
    remote_rate = 100;
    while (parity_waiting(level % 2) != 0)
      @(posedge fclk);
    remote_rsp_hold = 1;
    repeat (40) @(posedge clk);
    fork
      engine_level(2);
      begin
        wait (level == 2);
        repeat (200) @(posedge clk);
        remote_rsp_hold = 0;
      end
    join
    remote_enable = 0;
    wait_remote_idle();

    // Responses to no waiting slot are dropped
    spurious_wanted += 4;
    repeat (100) @(posedge clk);
    if (spurious_sent != spurious_wanted)
      fail("the bench could not send its spurious responses");

    // Response port held low from an empty queue while a request arrives every cycle, and our own lanes still finish
    held_base = accepted_while_held;
    remote_rsp_hold = 1;
    remote_enable = 1;
    engine_level(3);
    repeat (200) @(posedge clk);
    if (accepted_while_held - held_base > HELD_MOST || accepted_while_held - held_base < HELD_LEAST)
      fail($sformatf("%0d requests accepted while noc_rsp_o_ready was low, expected %0d to %0d",
                     accepted_while_held - held_base, HELD_LEAST, HELD_MOST));
    if (noc_req_i_ready)
      fail("noc_req_i_ready still high after a long block of the response port");
    $display("remote: %0d requests accepted while the response port was blocked", accepted_while_held - held_base);
    remote_rsp_hold = 0;
    remote_enable = 0;
    wait_remote_idle();
    if (responses_checked != requests_accepted)
      fail($sformatf("%0d remote requests accepted, %0d responses", requests_accepted, responses_checked));
    $display("remote: %0d requests answered in order", responses_checked);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int id [8];
    int busy;
    quiet_knobs();
    load_case("small");
    start_resets();

    // Reset values
    reg_expect(CMD_ADDR, 0, "CMD");
    reg_read(STATUS_ADDR, data);
    if (data[0] !== 1'b0 || data[31:2] !== 0)
      fail($sformatf("STATUS reads %h after reset", data));
    reg_expect(ENGINE_ADDR, 0, "ENGINE_ID after reset");
    reg_expect(LIMIT_ADDR, 0, "VERTEX_LIMIT after reset");
    reg_expect(ROOT_ADDR, 0, "ROOT after reset");
    reg_expect(LEVEL_ADDR, 0, "LEVEL after reset");
    reg_expect(FOUND_ADDR, 0, "FOUND after reset");
    reg_expect(TESTS_ADDR, 0, "TESTS after reset");
    reg_expect(REMOTE_ADDR, 0, "REMOTE after reset");
    reg_expect(CYCLES_ADDR, 0, "CYCLES after reset");

    // Field widths
    reg_write(ENGINE_ADDR, 32'hFFFF_FFFF);
    reg_write(LIMIT_ADDR, 32'hFFFF_FFFF);
    reg_write(ROOT_ADDR, 32'hFFFF_FFFF);
    reg_expect(ENGINE_ADDR, 32'h0000_000F, "ENGINE_ID field");
    reg_expect(LIMIT_ADDR, 32'h0000_FFFF, "VERTEX_LIMIT field");
    reg_expect(ROOT_ADDR, 32'h001F_FFFF, "ROOT field");
    reg_write(ENGINE_ADDR, 32'hA5A5_A5AA);
    reg_write(LIMIT_ADDR, 32'h5A5A_A5A5);
    reg_write(ROOT_ADDR, 32'h3C3C_C3C3);
    reg_expect(ENGINE_ADDR, 32'h0000_000A, "ENGINE_ID field");
    reg_expect(LIMIT_ADDR, 32'h0000_A5A5, "VERTEX_LIMIT field");
    reg_expect(ROOT_ADDR, 32'h001C_C3C3, "ROOT field");
    program_engine();

    // Errors, each without effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_write_error(ENGINE_ADDR, 32'h3, 3'(size), "size");
      reg_read_error(ENGINE_ADDR, 3'(size), "size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write_error(12'(ROOT_ADDR + 12'(offset)), 32'h1, SIZE_WORD, "unaligned");
      reg_read_error(12'(ROOT_ADDR + 12'(offset)), SIZE_WORD, "unaligned");
    end
    for (int i = 0; i < 8; i++) begin
      data = 32'h28 + 32'(52 * i * i);
      reg_write_error(12'(data), 32'h1, SIZE_WORD, "unmapped");
      reg_read_error(12'(data), SIZE_WORD, "unmapped");
    end
    reg_read_error(12'hFFC, SIZE_WORD, "unmapped");
    for (int bit_index = 6; bit_index < 12; bit_index++) begin
      reg_write_error(ENGINE_ADDR | (12'd1 << bit_index), 32'(engine_id) ^ 32'hF, SIZE_WORD, "unmapped");
      reg_read_error(ENGINE_ADDR | (12'd1 << bit_index), SIZE_WORD, "unmapped");
    end
    reg_write_error(STATUS_ADDR, 32'h3, SIZE_WORD, "read-only");
    reg_write_error(LEVEL_ADDR, 32'h7, SIZE_WORD, "read-only");
    reg_write_error(FOUND_ADDR, 32'h7, SIZE_WORD, "read-only");
    reg_write_error(TESTS_ADDR, 32'h7, SIZE_WORD, "read-only");
    reg_write_error(REMOTE_ADDR, 32'h7, SIZE_WORD, "read-only");
    reg_write_error(CYCLES_ADDR, 32'h7, SIZE_WORD, "read-only");
    reg_write_error(CMD_ADDR, 32'h0, SIZE_WORD, "bad command");
    reg_write_error(CMD_ADDR, 32'h3, SIZE_WORD, "bad command");
    reg_write_error(CMD_ADDR, 32'hFFFF_FFFF, SIZE_WORD, "bad command");
    reg_write_error(CMD_ADDR, 32'h1_0001, SIZE_WORD, "bad command");
    reg_write_error(CMD_ADDR, 32'h8000_0002, SIZE_WORD, "bad command");
    reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID after errors");
    reg_expect(LIMIT_ADDR, 32'(active_limit), "VERTEX_LIMIT after errors");
    reg_expect(ROOT_ADDR, 32'(root_id), "ROOT after errors");
    reg_expect(LEVEL_ADDR, 0, "LEVEL after errors");
    reg_read(STATUS_ADDR, data);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS reads %h after the rejected commands", data));

    // Pipelined transfers, idle and unselected cycles between them
    ahb_issue(ENGINE_ADDR, 1, 32'h7, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[0]);
    ahb_issue(ENGINE_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[1]);
    ahb_issue(12'h100, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[2]);
    ahb_issue(ROOT_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[3]);
    ahb_issue(ENGINE_ADDR, 1, 32'h9, SIZE_WORD, TRANS_NONSEQ, 0, 0, id[4]);
    ahb_issue(ENGINE_ADDR, 1, 32'h9, SIZE_WORD, TRANS_IDLE, 1, 0, id[5]);
    ahb_issue(ENGINE_ADDR, 1, 32'hB, SIZE_WORD, TRANS_BUSY, 1, 0, id[6]);
    ahb_issue(ENGINE_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[7]);
    ahb_wait(id[7]);
    if (result_error[id[0] % 256] || result_error[id[1] % 256] || result_rdata[id[1] % 256] !== 32'h7)
      fail($sformatf("pipelined write and read of ENGINE_ID gave %0d %0d %h",
                     result_error[id[0] % 256], result_error[id[1] % 256], result_rdata[id[1] % 256]));
    if (!result_error[id[2] % 256])
      fail("pipelined unmapped read got OKAY");
    if (result_error[id[3] % 256] || result_rdata[id[3] % 256] !== 32'(root_id))
      fail($sformatf("read of ROOT after an ERROR gave %0d %h", result_error[id[3] % 256], result_rdata[id[3] % 256]));
    for (int i = 4; i < 7; i++)
      if (result_error[id[i] % 256])
        fail($sformatf("transfer %0d without a selected NONSEQ got ERROR", i));
    if (result_error[id[7] % 256] || result_rdata[id[7] % 256] !== 32'h7)
      fail($sformatf("ENGINE_ID reads %h after idle, busy and unselected transfers, expected 7", result_rdata[id[7] % 256]));

    // An incrementing burst: NONSEQ, then SEQ beats
    ahb_issue(ENGINE_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[0]);
    ahb_issue(LIMIT_ADDR, 0, 0, SIZE_WORD, TRANS_SEQ, 1, 0, id[1]);
    ahb_issue(ROOT_ADDR, 0, 0, SIZE_WORD, TRANS_SEQ, 1, 0, id[2]);
    ahb_issue(LEVEL_ADDR, 1, 32'h1, SIZE_WORD, TRANS_SEQ, 1, 0, id[3]);
    ahb_wait(id[3]);
    if (result_error[id[0] % 256] || result_rdata[id[0] % 256] !== 32'h7 || result_error[id[1] % 256]
        || result_rdata[id[1] % 256] !== 32'(active_limit) || result_error[id[2] % 256] || result_rdata[id[2] % 256] !== 32'(root_id))
      fail($sformatf("burst read of ENGINE_ID, VERTEX_LIMIT and ROOT gave %h %h %h", result_rdata[id[0] % 256],
                     result_rdata[id[1] % 256], result_rdata[id[2] % 256]));
    if (!result_error[id[3] % 256])
      fail("SEQ write of LEVEL got OKAY");
    program_engine();

    // INIT, then status and writes in its first cycles
    level = 0;
    engine_ready = 0;
    plan_level(0);
    ahb_issue(CMD_ADDR, 1, 32'd1, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[0]);
    ahb_issue(STATUS_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[1]);
    ahb_issue(CMD_ADDR, 1, 32'd2, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[2]);
    ahb_issue(STATUS_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[3]);
    ahb_issue(ENGINE_ADDR, 1, 32'd3, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[4]);
    ahb_issue(LIMIT_ADDR, 1, 32'd3, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[5]);
    ahb_issue(ROOT_ADDR, 1, 32'd3, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[6]);
    ahb_issue(CMD_ADDR, 1, 32'd1, SIZE_WORD, TRANS_NONSEQ, 1, 0, id[7]);
    ahb_wait(id[7]);
    if (result_error[id[0] % 256])
      fail("INIT got ERROR");
    if (result_error[id[1] % 256] || result_rdata[id[1] % 256] !== 32'h1)
      fail($sformatf("STATUS right after INIT reads %h, expected BUSY alone", result_rdata[id[1] % 256]));
    if (result_error[id[3] % 256] || result_rdata[id[3] % 256] !== 32'h1)
      fail($sformatf("STATUS during INIT reads %h, expected BUSY alone", result_rdata[id[3] % 256]));
    for (int i = 2; i < 8; i++)
      if (i != 3 && !result_error[id[i] % 256])
        fail($sformatf("write %0d in the first cycles after INIT got OKAY, expected ERROR", i));
    wait_not_busy(2000, busy);
    if (busy < 100)
      fail($sformatf("BUSY of INIT cleared after %0d cycles", busy));
    $display("ahb: INIT busy for about %0d cycles", busy);
    engine_ready = 1;
    reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID after writes while BUSY");
    reg_expect(LIMIT_ADDR, 32'(active_limit), "VERTEX_LIMIT after writes while BUSY");
    reg_expect(ROOT_ADDR, 32'(root_id), "ROOT after writes while BUSY");
    reg_expect(LEVEL_ADDR, 0, "LEVEL after LEVEL while BUSY");
    run_case_levels(1, case_levels);

    // A limit of zero leaves nothing to scan
    active_limit = 0;
    program_engine();
    engine_init();
    remote_enable = 1;
    remote_rate = 30;
    engine_level(1);
    remote_enable = 0;
    wait_remote_idle();
    active_limit = vertex_limit;
    limit_sweep();
  endtask

  // INIT with VERTEX_LIMIT at every fourth position of a word in bank 0 and in bank 1, and at two row
  // boundaries, with the root in every row of both banks. The root's word of macro B is read on level 1,
  // while its valid bit is set, and on level 2, after it was cleared.
  task automatic limit_sweep();
    int bank;
    int row;
    int column;
    int offset;
    int steps;
    int row_limits [2] = '{2111, 2129};
    quiet_knobs();
    engine_ready = 0;
    load_case("limits");
    remote_root_percent = 60;
    remote_rsp_ready_percent = 90;
    reg_write(ENGINE_ADDR, 32'(engine_id));
    brief_levels = 1;
    steps = 32 + $size(row_limits);
    for (int step = 0; step < steps; step++) begin
      // Requests taken while INIT runs are answered from either contents, so they go unchecked
      remote_enable = 0;
      wait_remote_idle();
      engine_ready = 0;
      if (step < 32)
        active_limit = (step % 2 == 0) ? 4 * (step / 2) + 2 : 64 + 4 * (step / 2) + 1;
      else
        active_limit = row_limits[step - 32];
      bank = (step / 16) % 2;
      row = step % 16;
      column = (5 * step + 3) % 16;
      offset = (((16 * row + column) << 7) | (bank << 6) | ((13 * step + 7) % 64));
      if (step == 33)
        offset = (7 * step) % active_limit;
      root_id = ((step == 32) ? (engine_id + 5) % 16 : engine_id) << 17 | ((step / 3) % 4) << 15 | offset;
      reg_write(LIMIT_ADDR, 32'(active_limit));
      reg_write(ROOT_ADDR, 32'(root_id));

      // A read in flight holds the INIT pass for a cycle, so few are sent while it runs
      remote_rate = 10;
      remote_enable = 1;
      engine_init();
      remote_rate = 60;
      engine_level(1);

      // Nothing is found, so macro B stays as LEVEL left it and is read while level 2 runs
      start_level(2);
      remote_parity_mode = 2;
      finish_level(2, 0);
      remote_parity_mode = 0;
    end
    brief_levels = 0;
    remote_enable = 0;
    wait_remote_idle();
    $display("ahb: %0d limits swept", steps);
  endtask

  // A read that must end; mode 0 takes either response, 1 must be ERROR, 2 must be OKAY
  task automatic access_check(input logic [11:0] addr, input logic [31:0] allowed_a, input logic [31:0] allowed_b,
                              input int at, input int mode, input string what);
    int id;
    ahb_issue(addr, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, at, id);
    ahb_wait(id);
    if (mode == 1 && !result_error[id % 256])
      fail($sformatf("%s: read of %h got OKAY, expected ERROR", what, addr));
    if (mode == 2 && result_error[id % 256])
      fail($sformatf("%s: read of %h got ERROR", what, addr));
    if (!result_error[id % 256] && result_rdata[id % 256] !== allowed_a && result_rdata[id % 256] !== allowed_b)
      fail($sformatf("%s: read of %h gave %h", what, addr, result_rdata[id % 256]));
  endtask

  task automatic test_resets();
    int id;
    int release_edge;
    int start;
    int freeze_base;
    int cancel_base;
    logic [31:0] data;
    quiet_knobs();
    busy_knobs();
    load_case("small");
    start_resets();
    program_engine();

    // Fabric reset alone in mid-level: the level goes on
    engine_init();
    engine_level(1);
    start_level(2);
    repeat (60) @(posedge clk);
    @(posedge fclk);
    #(fclk_skew);
    frst_n = 0;
    ahb_issue(ROOT_ADDR, 0, 0, SIZE_WORD, TRANS_NONSEQ, 1, fcycle + 5, id);
    repeat (12) @(posedge fclk);
    #(fclk_skew);
    frst_n = 1;
    ahb_wait(id);
    if (!result_error[id % 256])
      fail("a transfer captured in fabric reset got OKAY");
    @(posedge fclk);
    #(fclk_skew);
    frst_n = 0;
    release_edge = fcycle + 12;
    fork
      access_check(ROOT_ADDR, 0, 0, release_edge, 1, "first cycle after fabric reset");
      begin
        repeat (12) @(posedge fclk);
        #(fclk_skew);
        frst_n = 1;
      end
    join
    access_check(ROOT_ADDR, 32'(root_id), 32'(root_id), 0, 2, "read after fabric reset");
    finish_level(2, 0);
    reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID after fabric reset");
    reg_expect(LIMIT_ADDR, 32'(active_limit), "VERTEX_LIMIT after fabric reset");
    engine_level(3);

    // Engine reset alone, then both together, in mid-level, while a lane of bank 0 and then of bank 1 drops
    // the rest of a list whose hit came early. The fetcher holds back that list's last beat.
    for (int both = 0; both < 2; both++) begin
      engine_init();
      engine_level(1);
      cut_bank = both;
      freeze_base = cut_freezes;
      cancel_base = cut_cancels;
      cut_wanted++;
      start_level(2);
      start = cycle;
      while (cut_freezes == freeze_base || cut_cancels == cancel_base) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("no list of a bank %0d lane was cut by a cancel on level 2", both));
          finish_run();
        end
      end
      @(posedge fclk);
      #(fclk_skew);
      rst_n = 0;
      if (both == 1)
        frst_n = 0;
      engine_ready = 0;
      remote_words_unknown = 1;
      remote_enable = 0;
      remote_first_cycle = 1;
      release_edge = fcycle + 12;
      fork
        begin
          repeat (16) @(posedge clk);
          #(clk_skew);
          rst_n = 1;
          if (both == 0)
            access_check(ENGINE_ADDR, 0, 0, 0, 0, "first cycle after engine reset");
        end
        if (both == 1) begin
          repeat (12) @(posedge fclk);
          #(fclk_skew);
          frst_n = 1;
        end
        if (both == 1)
          access_check(ENGINE_ADDR, 0, 0, release_edge, 1, "first cycle after both resets");
        else
          access_check(ENGINE_ADDR, 0, 0, fcycle + 5, 1, "access during engine reset");
      join
      repeat (60) @(posedge clk);
      if (expect_count != 0 || request_shown)
        fail("the remote request of the first cycle after reset was not answered");
      remote_words_unknown = 0;
      reg_expect(ENGINE_ADDR, 0, "ENGINE_ID after engine reset");
      reg_expect(LIMIT_ADDR, 0, "VERTEX_LIMIT after engine reset");
      reg_expect(ROOT_ADDR, 0, "ROOT after engine reset");
      reg_expect(LEVEL_ADDR, 0, "LEVEL after engine reset");
      reg_expect(FOUND_ADDR, 0, "FOUND after engine reset");
      reg_expect(TESTS_ADDR, 0, "TESTS after engine reset");
      reg_expect(REMOTE_ADDR, 0, "REMOTE after engine reset");
      program_engine();
      engine_init();
      remote_enable = 1;
      run_case_levels(1, case_levels);
      remote_enable = 0;
      wait_remote_idle();
    end

    // Engine reset at each cycle of a register write and of a read
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 14; offset++) begin
        reg_write(ENGINE_ADDR, 32'd5);
        @(posedge fclk);
        #(fclk_skew);
        ahb_issue(ENGINE_ADDR, write[0], 32'd9, SIZE_WORD, TRANS_NONSEQ, 1, fcycle, id);
        repeat (offset) @(posedge fclk);
        pulse_rst(16);
        ahb_wait(id);
        if (!write[0] && !result_error[id % 256] && result_rdata[id % 256] !== 32'd5 && result_rdata[id % 256] !== 32'd0)
          fail($sformatf("read cut by engine reset at cycle %0d gave %h", offset, result_rdata[id % 256]));
        repeat (4) @(posedge clk);
        repeat (8) @(posedge fclk);
        access_check(ENGINE_ADDR, 0, 0, 0, 2, $sformatf("ENGINE_ID after engine reset at cycle %0d", offset));
      end
    end

    // Fabric reset at each cycle of a register write and of a read
    program_engine();
    engine_init();
    engine_level(1);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 14; offset++) begin
        reg_write(LIMIT_ADDR, 32'(vertex_limit));
        @(posedge fclk);
        #(fclk_skew);
        ahb_issue(write[0] ? LIMIT_ADDR : ROOT_ADDR, write[0], 32'h1234, SIZE_WORD, TRANS_NONSEQ, 1, fcycle, id);
        repeat (offset) @(posedge fclk);
        pulse_frst(12);
        ahb_wait(id);
        repeat (4) @(posedge fclk);
        reg_read(LIMIT_ADDR, data);
        if (data !== 32'(vertex_limit) && !(write[0] && data === 32'h1234))
          fail($sformatf("VERTEX_LIMIT reads %h after a fabric reset at cycle %0d of a %s", data, offset,
                         write[0] ? "write" : "read"));
        reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID after a cut transfer");
        reg_expect(ROOT_ADDR, 32'(root_id), "ROOT after a cut transfer");
        reg_expect(STATUS_ADDR, 32'h2, "STATUS after a cut transfer");
        reg_expect(LEVEL_ADDR, 32'(level), "LEVEL after a cut transfer");
      end
    end
    reg_write(LIMIT_ADDR, 32'(vertex_limit));

    // Test mode holds both resets inactive
    test_mode = 1;
    pulse_rst(20);
    pulse_frst(14);
    reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID after resets in test mode");
    fork
      pulse_rst(24);
      access_check(ROOT_ADDR, 32'(root_id), 32'(root_id), 0, 2, "read during engine reset in test mode");
    join
    fork
      pulse_frst(14);
      access_check(ROOT_ADDR, 32'(root_id), 32'(root_id), fcycle + 4, 2, "read during fabric reset in test mode");
    join
    reg_expect(LEVEL_ADDR, 32'(level), "LEVEL after resets in test mode");
    test_mode = 0;
    repeat (8) @(posedge clk);

    // And the engine still runs
    remote_enable = 1;
    run_case_levels(2, case_levels);
    remote_enable = 0;
    wait_remote_idle();
  endtask

  // A cancel held at ef_cancel after its list has ended must hold LEVEL_DONE, so that it cannot reach
  // the list of the same vertex in the next search. That list closes with a beat of another engine's ID.
  task automatic test_cancel_search();
    logic [31:0] status;
    int start;
    int cancel_base;
    bit done_early;
    quiet_knobs();
    cancel_case();
    cancel_block[0] = 1;
    close_id = {4'((engine_id + 1) % 16), 2'd0, 15'd0};
    fetch_latency_min = 1;
    fetch_latency_max = 1;
    start_resets();
    program_engine();
    engine_init();

    // First search, whose hit on lane 0 leaves a cancel waiting
    start_level(1);
    start = cycle;
    while (wb_total - wb_base != record_count || open_lists[0] != 0 || !ef_cancel_valid[0]) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("the first search did not end with its pairs written and a cancel waiting on lane 0");
        finish_run();
      end
    end
    done_early = 0;
    for (int poll = 0; poll < HELD_POLLS && !done_early; poll++) begin
      reg_read(STATUS_ADDR, status);
      check_status(status);
      if (status[1] && ef_cancel_valid[0]) begin
        fail($sformatf("STATUS reads %h, LEVEL_DONE while the cancel of %h waits at ef_cancel", status, ef_cancel_id[20:0]));
        done_early = 1;
      end
    end

    // The fetcher takes the cancel and drops it, since its list has ended
    cancel_base = cancels_dropped;
    if (!done_early)
      cancel_block[0] = 0;
    finish_level(1, 0);
    if (!done_early && cancels_dropped - cancel_base != 1)
      fail($sformatf("%0d cancels of ended lists taken in the first search, expected 1", cancels_dropped - cancel_base));

    // Second search, in which the list of the same vertex opens late. A cancel that still waits is
    // taken once the vertex has been sent again.
    engine_init();
    fetch_latency_min = REOPEN_LATENCY;
    fetch_latency_max = REOPEN_LATENCY;
    cancel_base = cancels_cut;
    start_level(1);
    start = cycle;
    while (scan_next[0] == 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("lane 0 did not send its vertex in the second search");
        finish_run();
      end
    end
    repeat (2) @(posedge clk);
    cancel_block[0] = 0;
    finish_level(1, 0);
    if (cancels_cut - cancel_base != 1)
      fail($sformatf("%0d lists cut by a cancel in the second search, expected the one of %h", cancels_cut - cancel_base,
                     vertex_of(0)));
    if (ef_cancel_valid !== '0)
      fail($sformatf("ef_cancel_valid %b after the second search", ef_cancel_valid));
  endtask

  // One access whose address phase is sampled at the given fclk edge after frst_n rises
  task automatic fabric_access(input logic [11:0] addr, input bit write, input logic [31:0] data, input int sample_edge,
                               output bit error, output logic [31:0] rdata);
    int id;
    int rise;
    @(posedge fclk);
    #(fclk_skew);
    frst_n = 0;
    rise = fcycle + 12;
    ahb_issue(addr, write, data, SIZE_WORD, TRANS_NONSEQ, 1, rise + sample_edge - 1, id);
    repeat (12) @(posedge fclk);
    #(fclk_skew);
    frst_n = 1;
    ahb_wait(id);
    if (op_sampled[id % 256] != rise + sample_edge)
      fail($sformatf("address phase sampled at fclk edge %0d after frst_n rose, meant for edge %0d",
                     op_sampled[id % 256] - rise, sample_edge));
    error = result_error[id % 256];
    rdata = result_rdata[id % 256];
  endtask

  // Fabric reset alone at its minimum length, then one access sampled at each of the next fclk edges.
  // Those of the synchronizer's two edges end with ERROR, and every later one is served.
  task automatic test_fabric_reset();
    bit error;
    logic [31:0] data;
    logic [31:0] limit;
    quiet_knobs();
    load_case("small");
    start_resets();
    program_engine();
    engine_init();

    // Engine idle after INIT
    for (int sample_edge = 1; sample_edge <= FABRIC_EDGES; sample_edge++) begin
      fabric_access(STATUS_ADDR, 0, 0, sample_edge, error, data);
      if (sample_edge <= 2 && !error)
        fail($sformatf("read of STATUS sampled at fclk edge %0d after frst_n rose got OKAY, expected ERROR", sample_edge));
      if (sample_edge > 2 && error)
        fail($sformatf("read of STATUS sampled at fclk edge %0d after frst_n rose got ERROR", sample_edge));
      else if (sample_edge > 2 && data !== 32'h2)
        fail($sformatf("read of STATUS sampled at fclk edge %0d after frst_n rose gave %h, expected 2", sample_edge, data));

      limit = 32'(100 + sample_edge);
      fabric_access(LIMIT_ADDR, 1, limit, sample_edge, error, data);
      if (sample_edge <= 2 && !error)
        fail($sformatf("write of VERTEX_LIMIT sampled at fclk edge %0d after frst_n rose got OKAY, expected ERROR", sample_edge));
      if (sample_edge > 2 && error)
        fail($sformatf("write of VERTEX_LIMIT sampled at fclk edge %0d after frst_n rose got ERROR", sample_edge));
      else if (sample_edge > 2)
        reg_expect(LIMIT_ADDR, limit, $sformatf("VERTEX_LIMIT written at fclk edge %0d after frst_n rose", sample_edge));
    end
    reg_write(LIMIT_ADDR, 32'(active_limit));
    reg_expect(ENGINE_ADDR, 32'(engine_id), "ENGINE_ID after fabric resets");
    reg_expect(ROOT_ADDR, 32'(root_id), "ROOT after fabric resets");

    // Engine in mid-level
    start_level(1);
    for (int sample_edge = 3; sample_edge <= FABRIC_EDGES; sample_edge++) begin
      fabric_access(STATUS_ADDR, 0, 0, sample_edge, error, data);
      if (error)
        fail($sformatf("read of STATUS sampled at fclk edge %0d after frst_n rose in a level got ERROR", sample_edge));
      else
        check_status(data);
    end
    finish_level(1, 0);
    run_case_levels(2, case_levels);
  endtask

  // MAIN
  string test_name;
  int seed;
  int watchdog_us;

  // Every variable that a monitor updates is set here, never by the sequence below, because Verilator
  // may fold a value that one process assigns and reads back across a long task call.
  initial begin
    rst_n = 0;
    frst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ef_vtx_ready = '0;
    ef_nbr_valid = '0;
    ef_nbr_last = '0;
    ef_nbr_id = '0;
    ef_cancel_ready = '0;
    noc_req_o_ready = 0;
    noc_rsp_i_valid = 0;
    noc_rsp_i_word = '0;
    noc_rsp_i_tag = '0;
    noc_req_i_valid = 0;
    noc_req_i_vertex = '0;
    noc_req_i_tag = '0;
    noc_rsp_o_ready = 0;
    wb_credit = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = '0;
    op_head = 0;
    op_tail = 0;
    address_valid = 0;
    data_valid = 0;
    error_first = 0;
    ahb_checks = 0;
    frst_edges = 0;
    frst_released_edges = 0;
    reset_edges = 0;
    released_edges = 0;
    last_reset_length = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < LANES; bank++)
        round_trip_seen[lane][bank] = 0;
    for (int at = 0; at < HISTORY; at++)
      beats_at[at] = 0;
    for (int i = 0; i < 256; i++)
      result_done[i] = 0;
    fetch_reset();
    lookup_reset();
    request_reset();
    vertex_limit = 1;
    active_limit = 1;
    engine_id = 0;
    record_count = 0;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    void'($value$plusargs("trace=%h", trace_vertex));
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (rng_state == 0)
      rng_state = 1;
  end

  initial begin
    clk = 0;
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 1.0;
    clk_skew = clk_period * 0.1;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    fclk = 0;
    fclk_period = 2.0;
    fclk_skew = 0.25;
    fclk_phase = 0.37 + 0.1 * real'(seed % 4);
    #(fclk_phase);
    forever begin
      #(fclk_period / 2.0);
      fclk = ~fclk;
    end
  end

  initial begin
    level = 0;
    engine_ready = 0;
    engine_quiet = 0;
    quiet_knobs();
    $display("test %s, seed %0d, clk %0.3f ns, fclk %0.3f ns from %0.3f ns", test_name, seed, clk_period, fclk_period, fclk_phase);

    case (test_name)
      "workload": test_workload();
      "uniform": test_uniform();
      "latency": test_latency();
      "lists": test_lists();
      "levels": test_levels();
      "remote": test_remote();
      "stress": test_stress();
      "wide": test_wide();
      "ahb": test_ahb();
      "resets": test_resets();
      "cancel_search": test_cancel_search();
      "fabric_reset": test_fabric_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!reset_acted)
      fail("no reset was checked");
    $display("%s: %0d vertices fetched, %0d remote requests answered, %0d cycles", test_name, vertices_taken,
             responses_checked, cycle);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    if ($value$plusargs("watchdog_us=%d", watchdog_us) == 0) begin
      case (test_name)
        "levels": watchdog_us = 100;
        "resets": watchdog_us = 60;
        "wide": watchdog_us = 150;
        "ahb": watchdog_us = 150;
        default: watchdog_us = 30;
      endcase
    end
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
    finish_run();
  end

  always @(posedge clk)
    if (errors > MAX_ERRORS && !finishing)
      finish_run();

endmodule
