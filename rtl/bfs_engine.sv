// Ceanothus-BFS engine: four frontier partitions around the spine.
module bfs_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out,
  // edge fetcher
  output logic [7:0]   ef_vtx_valid,
  input  logic [7:0]   ef_vtx_ready,
  output logic [167:0] ef_vtx_id,
  input  logic [7:0]   ef_nbr_valid,
  output logic [7:0]   ef_nbr_ready,
  input  logic [7:0]   ef_nbr_last,
  input  logic [167:0] ef_nbr_id,
  output logic [7:0]   ef_cancel_valid,
  input  logic [7:0]   ef_cancel_ready,
  output logic [167:0] ef_cancel_id,
  // NoC
  output logic         noc_req_o_valid,
  input  logic         noc_req_o_ready,
  output logic [20:0]  noc_req_o_vertex,
  output logic [7:0]   noc_req_o_tag,
  input  logic         noc_rsp_i_valid,
  output logic         noc_rsp_i_ready,
  input  logic [63:0]  noc_rsp_i_word,
  input  logic [7:0]   noc_rsp_i_tag,
  input  logic         noc_req_i_valid,
  output logic         noc_req_i_ready,
  input  logic [20:0]  noc_req_i_vertex,
  input  logic [7:0]   noc_req_i_tag,
  output logic         noc_rsp_o_valid,
  input  logic         noc_rsp_o_ready,
  output logic [63:0]  noc_rsp_o_word,
  output logic [7:0]   noc_rsp_o_tag,
  // writeback
  output logic         wb_valid,
  output logic [63:0]  wb_data,
  input  logic         wb_credit,
  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // RESETS
  logic rst;
  logic frst;
  logic part_rst_n;

  bfs_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  bfs_reset_sync u_frst_sync (
    .clk       (fclk),
    .rst_n     (frst_n),
    .test_mode (test_mode),
    .rst       (frst)
  );

  // The partitions take their reset from a register, since the pin crosses the boundary
  always_ff @(posedge clk) begin
    part_rst_n <= ~rst;
  end

  // PARTITIONS
  // Lane 2p+k is lane k of partition p, and bank 2p+k is bank k of partition p.
  logic [7:0]   lq_valid;
  logic [7:0]   lq_ready;
  logic [167:0] lq_id;
  logic [31:0]  lq_slot;
  logic [7:0]   lr_valid;
  logic [31:0]  lr_slot;
  logic [511:0] lr_word;
  logic [7:0]   bq_valid;
  logic [7:0]   bq_parity;
  logic [63:0]  bq_addr;
  logic [511:0] br_word;
  logic [7:0]   part_vtx_valid;
  logic [7:0]   part_vtx_ready;
  logic [119:0] part_vtx_id;
  logic [7:0]   part_nbr_valid;
  logic [7:0]   part_nbr_ready;
  logic [7:0]   part_nbr_last;
  logic [167:0] part_nbr_id;
  logic [7:0]   part_cancel_valid;
  logic [7:0]   part_cancel_ready;
  logic [119:0] part_cancel_id;
  logic [7:0]   pw_valid;
  logic [7:0]   pw_ready;
  logic [119:0] pw_vertex;
  logic [167:0] pw_parent;
  logic         lc_init;
  logic         lc_level;
  logic         lc_parity;
  logic [15:0]  lc_limit;
  logic [3:0]   lc_root_valid;
  logic [14:0]  lc_root;
  logic [3:0]   lc_busy;
  logic [3:0]   lc_idle;
  logic [7:0]   pc_test;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   pc_lookup;     // no register counts lookups opened
  /* verilator lint_on UNUSEDSIGNAL */

  bfs_part u_part_sw (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .lq_valid        (lq_valid[1:0]),
    .lq_ready        (lq_ready[1:0]),
    .lq_id           (lq_id[41:0]),
    .lq_slot         (lq_slot[7:0]),
    .lr_valid        (lr_valid[1:0]),
    .lr_slot         (lr_slot[7:0]),
    .lr_word         (lr_word[127:0]),
    .bq_valid        (bq_valid[1:0]),
    .bq_parity       (bq_parity[1:0]),
    .bq_addr         (bq_addr[15:0]),
    .br_word         (br_word[127:0]),
    .ef_vtx_valid    (part_vtx_valid[1:0]),
    .ef_vtx_ready    (part_vtx_ready[1:0]),
    .ef_vtx_id       (part_vtx_id[29:0]),
    .ef_nbr_valid    (part_nbr_valid[1:0]),
    .ef_nbr_ready    (part_nbr_ready[1:0]),
    .ef_nbr_last     (part_nbr_last[1:0]),
    .ef_nbr_id       (part_nbr_id[41:0]),
    .ef_cancel_valid (part_cancel_valid[1:0]),
    .ef_cancel_ready (part_cancel_ready[1:0]),
    .ef_cancel_id    (part_cancel_id[29:0]),
    .pw_valid        (pw_valid[1:0]),
    .pw_ready        (pw_ready[1:0]),
    .pw_vertex       (pw_vertex[29:0]),
    .pw_parent       (pw_parent[41:0]),
    .lc_init         (lc_init),
    .lc_level        (lc_level),
    .lc_parity       (lc_parity),
    .lc_limit        (lc_limit),
    .lc_root_valid   (lc_root_valid[0]),
    .lc_root         (lc_root),
    .lc_busy         (lc_busy[0]),
    .lc_idle         (lc_idle[0]),
    .pc_test         (pc_test[1:0]),
    .pc_lookup       (pc_lookup[1:0])
  );

  bfs_part u_part_nw (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .lq_valid        (lq_valid[3:2]),
    .lq_ready        (lq_ready[3:2]),
    .lq_id           (lq_id[83:42]),
    .lq_slot         (lq_slot[15:8]),
    .lr_valid        (lr_valid[3:2]),
    .lr_slot         (lr_slot[15:8]),
    .lr_word         (lr_word[255:128]),
    .bq_valid        (bq_valid[3:2]),
    .bq_parity       (bq_parity[3:2]),
    .bq_addr         (bq_addr[31:16]),
    .br_word         (br_word[255:128]),
    .ef_vtx_valid    (part_vtx_valid[3:2]),
    .ef_vtx_ready    (part_vtx_ready[3:2]),
    .ef_vtx_id       (part_vtx_id[59:30]),
    .ef_nbr_valid    (part_nbr_valid[3:2]),
    .ef_nbr_ready    (part_nbr_ready[3:2]),
    .ef_nbr_last     (part_nbr_last[3:2]),
    .ef_nbr_id       (part_nbr_id[83:42]),
    .ef_cancel_valid (part_cancel_valid[3:2]),
    .ef_cancel_ready (part_cancel_ready[3:2]),
    .ef_cancel_id    (part_cancel_id[59:30]),
    .pw_valid        (pw_valid[3:2]),
    .pw_ready        (pw_ready[3:2]),
    .pw_vertex       (pw_vertex[59:30]),
    .pw_parent       (pw_parent[83:42]),
    .lc_init         (lc_init),
    .lc_level        (lc_level),
    .lc_parity       (lc_parity),
    .lc_limit        (lc_limit),
    .lc_root_valid   (lc_root_valid[1]),
    .lc_root         (lc_root),
    .lc_busy         (lc_busy[1]),
    .lc_idle         (lc_idle[1]),
    .pc_test         (pc_test[3:2]),
    .pc_lookup       (pc_lookup[3:2])
  );

  bfs_part u_part_se (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .lq_valid        (lq_valid[5:4]),
    .lq_ready        (lq_ready[5:4]),
    .lq_id           (lq_id[125:84]),
    .lq_slot         (lq_slot[23:16]),
    .lr_valid        (lr_valid[5:4]),
    .lr_slot         (lr_slot[23:16]),
    .lr_word         (lr_word[383:256]),
    .bq_valid        (bq_valid[5:4]),
    .bq_parity       (bq_parity[5:4]),
    .bq_addr         (bq_addr[47:32]),
    .br_word         (br_word[383:256]),
    .ef_vtx_valid    (part_vtx_valid[5:4]),
    .ef_vtx_ready    (part_vtx_ready[5:4]),
    .ef_vtx_id       (part_vtx_id[89:60]),
    .ef_nbr_valid    (part_nbr_valid[5:4]),
    .ef_nbr_ready    (part_nbr_ready[5:4]),
    .ef_nbr_last     (part_nbr_last[5:4]),
    .ef_nbr_id       (part_nbr_id[125:84]),
    .ef_cancel_valid (part_cancel_valid[5:4]),
    .ef_cancel_ready (part_cancel_ready[5:4]),
    .ef_cancel_id    (part_cancel_id[89:60]),
    .pw_valid        (pw_valid[5:4]),
    .pw_ready        (pw_ready[5:4]),
    .pw_vertex       (pw_vertex[89:60]),
    .pw_parent       (pw_parent[125:84]),
    .lc_init         (lc_init),
    .lc_level        (lc_level),
    .lc_parity       (lc_parity),
    .lc_limit        (lc_limit),
    .lc_root_valid   (lc_root_valid[2]),
    .lc_root         (lc_root),
    .lc_busy         (lc_busy[2]),
    .lc_idle         (lc_idle[2]),
    .pc_test         (pc_test[5:4]),
    .pc_lookup       (pc_lookup[5:4])
  );

  bfs_part u_part_ne (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .lq_valid        (lq_valid[7:6]),
    .lq_ready        (lq_ready[7:6]),
    .lq_id           (lq_id[167:126]),
    .lq_slot         (lq_slot[31:24]),
    .lr_valid        (lr_valid[7:6]),
    .lr_slot         (lr_slot[31:24]),
    .lr_word         (lr_word[511:384]),
    .bq_valid        (bq_valid[7:6]),
    .bq_parity       (bq_parity[7:6]),
    .bq_addr         (bq_addr[63:48]),
    .br_word         (br_word[511:384]),
    .ef_vtx_valid    (part_vtx_valid[7:6]),
    .ef_vtx_ready    (part_vtx_ready[7:6]),
    .ef_vtx_id       (part_vtx_id[119:90]),
    .ef_nbr_valid    (part_nbr_valid[7:6]),
    .ef_nbr_ready    (part_nbr_ready[7:6]),
    .ef_nbr_last     (part_nbr_last[7:6]),
    .ef_nbr_id       (part_nbr_id[167:126]),
    .ef_cancel_valid (part_cancel_valid[7:6]),
    .ef_cancel_ready (part_cancel_ready[7:6]),
    .ef_cancel_id    (part_cancel_id[119:90]),
    .pw_valid        (pw_valid[7:6]),
    .pw_ready        (pw_ready[7:6]),
    .pw_vertex       (pw_vertex[119:90]),
    .pw_parent       (pw_parent[167:126]),
    .lc_init         (lc_init),
    .lc_level        (lc_level),
    .lc_parity       (lc_parity),
    .lc_limit        (lc_limit),
    .lc_root_valid   (lc_root_valid[3]),
    .lc_root         (lc_root),
    .lc_busy         (lc_busy[3]),
    .lc_idle         (lc_idle[3]),
    .pc_test         (pc_test[7:6]),
    .pc_lookup       (pc_lookup[7:6])
  );

  // Scan chains of the spine are stitched after synthesis
  assign scan_out[20:16] = '0;

  // EDGE FETCHER
  logic [3:0] engine_id;

  for (genvar l = 0; l < 8; l++) begin : g_fetch
    bfs_fetch_lane #(
      .PARTITION (2'(l / 2))
    ) u_fetch (
      .clk               (clk),
      .rst               (rst),
      .engine_id         (engine_id),
      .part_vtx_valid    (part_vtx_valid[l]),
      .part_vtx_ready    (part_vtx_ready[l]),
      .part_vtx_id       (part_vtx_id[15*l +: 15]),
      .part_nbr_valid    (part_nbr_valid[l]),
      .part_nbr_ready    (part_nbr_ready[l]),
      .part_nbr_last     (part_nbr_last[l]),
      .part_nbr_id       (part_nbr_id[21*l +: 21]),
      .part_cancel_valid (part_cancel_valid[l]),
      .part_cancel_ready (part_cancel_ready[l]),
      .part_cancel_id    (part_cancel_id[15*l +: 15]),
      .ef_vtx_valid      (ef_vtx_valid[l]),
      .ef_vtx_ready      (ef_vtx_ready[l]),
      .ef_vtx_id         (ef_vtx_id[21*l +: 21]),
      .ef_nbr_valid      (ef_nbr_valid[l]),
      .ef_nbr_ready      (ef_nbr_ready[l]),
      .ef_nbr_last       (ef_nbr_last[l]),
      .ef_nbr_id         (ef_nbr_id[21*l +: 21]),
      .ef_cancel_valid   (ef_cancel_valid[l]),
      .ef_cancel_ready   (ef_cancel_ready[l]),
      .ef_cancel_id      (ef_cancel_id[21*l +: 21])
    );
  end

  // CROSSBAR
  logic         parity;
  logic         rq_valid;
  logic [10:0]  rq_index;
  logic [7:0]   rq_tag;
  logic         rq_open;
  logic         rq_take;
  logic [2:0]   rq_count_kept;
  logic [2:0]   rq_count_taken;
  logic [31:0]  bq_source;
  logic [63:0]  bq_tag;
  logic         xo_valid;
  logic         xo_ready;
  logic [20:0]  xo_vertex;
  logic [7:0]   xo_tag;
  logic         rr_valid;
  logic         rr_ready;
  logic [63:0]  rr_word;
  logic [6:0]   rr_tag;
  logic         ro_valid;
  logic [63:0]  ro_word;
  logic [7:0]   ro_tag;
  logic         request_quiet;
  logic         response_quiet;
  logic         remote_quiet;
  logic         cancel_quiet;
  logic         remote_sent;

  bfs_xbar_req u_xbar_req (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .engine_id     (engine_id),
    .parity        (parity),
    .lq_valid      (lq_valid),
    .lq_ready      (lq_ready),
    .lq_id         (lq_id),
    .lq_slot       (lq_slot),
    .rq_valid      (rq_valid),
    .rq_index      (rq_index),
    .rq_tag        (rq_tag),
    .rq_open       (rq_open),
    .rq_take       (rq_take),
    .rq_count_kept  (rq_count_kept),
    .rq_count_taken (rq_count_taken),
    .bq_valid      (bq_valid),
    .bq_parity     (bq_parity),
    .bq_addr       (bq_addr),
    .bq_source     (bq_source),
    .bq_tag        (bq_tag),
    .xo_valid      (xo_valid),
    .xo_ready      (xo_ready),
    .xo_vertex     (xo_vertex),
    .xo_tag        (xo_tag),
    .lanes_quiet   (request_quiet)
  );

  bfs_xbar_rsp u_xbar_rsp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bq_valid    (bq_valid),
    .bq_source   (bq_source),
    .bq_tag      (bq_tag),
    .br_word     (br_word),
    .rr_valid    (rr_valid),
    .rr_ready    (rr_ready),
    .rr_word     (rr_word),
    .rr_tag      (rr_tag),
    .lr_valid    (lr_valid),
    .lr_slot     (lr_slot),
    .lr_word     (lr_word),
    .ro_valid    (ro_valid),
    .ro_word     (ro_word),
    .ro_tag      (ro_tag),
    .lanes_quiet (response_quiet)
  );

  // NOC PORT
  bfs_noc_port u_noc_port (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .noc_req_o_valid  (noc_req_o_valid),
    .noc_req_o_ready  (noc_req_o_ready),
    .noc_req_o_vertex (noc_req_o_vertex),
    .noc_req_o_tag    (noc_req_o_tag),
    .noc_rsp_i_valid  (noc_rsp_i_valid),
    .noc_rsp_i_ready  (noc_rsp_i_ready),
    .noc_rsp_i_word   (noc_rsp_i_word),
    .noc_rsp_i_tag    (noc_rsp_i_tag),
    .noc_req_i_valid  (noc_req_i_valid),
    .noc_req_i_ready  (noc_req_i_ready),
    .noc_req_i_vertex (noc_req_i_vertex),
    .noc_req_i_tag    (noc_req_i_tag),
    .noc_rsp_o_valid  (noc_rsp_o_valid),
    .noc_rsp_o_ready  (noc_rsp_o_ready),
    .noc_rsp_o_word   (noc_rsp_o_word),
    .noc_rsp_o_tag    (noc_rsp_o_tag),
    .rq_valid         (rq_valid),
    .rq_index         (rq_index),
    .rq_tag           (rq_tag),
    .rq_open          (rq_open),
    .rq_take          (rq_take),
    .rq_count_kept    (rq_count_kept),
    .rq_count_taken   (rq_count_taken),
    .xo_valid         (xo_valid),
    .xo_ready         (xo_ready),
    .xo_vertex        (xo_vertex),
    .xo_tag           (xo_tag),
    .rr_valid         (rr_valid),
    .rr_ready         (rr_ready),
    .rr_word          (rr_word),
    .rr_tag           (rr_tag),
    .ro_valid         (ro_valid),
    .ro_word          (ro_word),
    .ro_tag           (ro_tag),
    .remote_sent      (remote_sent),
    .remote_quiet     (remote_quiet)
  );

  // WRITEBACK
  logic [21:0] level;
  logic        writeback_empty;

  bfs_writeback u_writeback (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .engine_id (engine_id),
    .level     (level),
    .pw_valid  (pw_valid),
    .pw_ready  (pw_ready),
    .pw_vertex (pw_vertex),
    .pw_parent (pw_parent),
    .wb_valid  (wb_valid),
    .wb_data   (wb_data),
    .wb_credit (wb_credit),
    .empty     (writeback_empty)
  );

  // REGISTER ACCESS
  logic        ahb_alive;
  logic        ahb_free;
  logic        ahb_start;
  logic [3:0]  ahb_index;
  logic        ahb_write;
  logic        ahb_done;
  logic        ahb_error;
  logic [31:0] ahb_rdata;
  logic        acc_valid;
  logic [3:0]  acc_index;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_error;
  logic [31:0] acc_rdata;

  bfs_ahb_slave u_ahb_slave (
    .fclk          (fclk),
    .rst           (frst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .alive         (ahb_alive),
    .free          (ahb_free),
    .start         (ahb_start),
    .start_index   (ahb_index),
    .start_write   (ahb_write),
    .done          (ahb_done),
    .done_error    (ahb_error),
    .done_rdata    (ahb_rdata)
  );

  bfs_reg_cdc u_reg_cdc (
    .fclk        (fclk),
    .frst        (frst),
    .start       (ahb_start),
    .start_index (ahb_index),
    .start_write (ahb_write),
    .start_wdata (ahb_hwdata),
    .free        (ahb_free),
    .done        (ahb_done),
    .done_error  (ahb_error),
    .done_rdata  (ahb_rdata),
    .alive       (ahb_alive),
    .clk         (clk),
    .rst         (rst),
    .acc_valid   (acc_valid),
    .acc_index   (acc_index),
    .acc_write   (acc_write),
    .acc_wdata   (acc_wdata),
    .acc_error   (acc_error),
    .acc_rdata   (acc_rdata)
  );

  // REGISTERS AND LEVEL CONTROL
  logic        busy;
  logic        done;
  logic        cmd_init;
  logic        cmd_level;
  logic [15:0] vertex_limit;
  logic [20:0] root;
  logic [17:0] found;
  logic [31:0] tests;
  logic [31:0] remote;
  logic [31:0] cycles;

  bfs_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .acc_valid    (acc_valid),
    .acc_index    (acc_index),
    .acc_write    (acc_write),
    .acc_wdata    (acc_wdata),
    .acc_error    (acc_error),
    .acc_rdata    (acc_rdata),
    .busy         (busy),
    .done         (done),
    .level        (level),
    .found        (found),
    .tests        (tests),
    .remote       (remote),
    .cycles       (cycles),
    .cmd_init     (cmd_init),
    .cmd_level    (cmd_level),
    .engine_id    (engine_id),
    .vertex_limit (vertex_limit),
    .root         (root)
  );

  // A cancel still waiting at ef_cancel would cut a list of the next search, so it holds LEVEL_DONE
  assign cancel_quiet = ~|ef_cancel_valid;

  bfs_level_ctrl u_level_ctrl (
    .clk           (clk),
    .rst           (rst),
    .cmd_init      (cmd_init),
    .cmd_level     (cmd_level),
    .engine_id     (engine_id),
    .vertex_limit  (vertex_limit),
    .root          (root),
    .lc_init       (lc_init),
    .lc_level      (lc_level),
    .lc_parity     (lc_parity),
    .lc_limit      (lc_limit),
    .lc_root_valid (lc_root_valid),
    .lc_root       (lc_root),
    .lc_busy       (lc_busy),
    .lc_idle       (lc_idle),
    .pc_test       (pc_test),
    .quiet         (request_quiet & response_quiet & remote_quiet & cancel_quiet & writeback_empty),
    .found_pulse   (wb_valid),
    .remote_pulse  (remote_sent),
    .busy          (busy),
    .done          (done),
    .level         (level),
    .found         (found),
    .tests         (tests),
    .remote        (remote),
    .cycles        (cycles)
  );

  assign parity = level[0];

endmodule
