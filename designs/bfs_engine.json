{
  "top": "bfs_engine",
  "files": [
    "rtl/bfs_sync.sv",
    "rtl/bfs_reset_sync.sv",
    "rtl/bfs_clock_gate.sv",
    "rtl/bfs_gated_reg.sv",
    "rtl/bfs_sram.sv",
    "rtl/bfs_skid.sv",
    "rtl/bfs_first_set.sv",
    "rtl/bfs_bit_select.sv",
    "rtl/bfs_update.sv",
    "rtl/bfs_bank.sv",
    "rtl/bfs_scanner.sv",
    "rtl/bfs_lane.sv",
    "rtl/bfs_part.sv",
    "rtl/bfs_fifo.sv",
    "rtl/bfs_rr_arbiter.sv",
    "rtl/bfs_xbar_window.sv",
    "rtl/bfs_xbar_req.sv",
    "rtl/bfs_xbar_rsp.sv",
    "rtl/bfs_noc_port.sv",
    "rtl/bfs_fetch_lane.sv",
    "rtl/bfs_writeback.sv",
    "rtl/bfs_ahb_slave.sv",
    "rtl/bfs_reg_cdc.sv",
    "rtl/bfs_regs.sv",
    "rtl/bfs_level_ctrl.sv",
    "rtl/bfs_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfs_engine_tb",
    "files": [
      "tb/bfs_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=uniform +seed=2",
      "+test=latency +seed=3 +verilator+rand+reset+2",
      "+test=lists +seed=4 +verilator+rand+reset+2",
      "+test=levels +seed=5 +verilator+rand+reset+2",
      "+test=remote +seed=6 +verilator+rand+reset+2",
      "+test=stress +seed=7",
      "+test=ahb +seed=8 +verilator+rand+reset+2",
      "+test=resets +seed=9 +verilator+rand+reset+2",
      "+test=wide +seed=10 +verilator+rand+reset+2",
      "+test=cancel_search +seed=13",
      "+test=fabric_reset +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfs_model.py",
  "macros": [
    "fakeram_256x64",
    "bfs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfs_engine/config.mk",
    "sdc": [
      "constraints/bfs_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
