{
  "top": "mcfe",
  "files": [
    "rtl/mcfe_pkg.sv",
    "rtl/mcfe.sv",
    "rtl/mcfe_axi.sv",
    "rtl/mcfe_clock_gate.sv",
    "rtl/mcfe_clock_invert.sv",
    "rtl/mcfe_clock_mux.sv",
    "rtl/mcfe_clocks_resets.sv",
    "rtl/mcfe_join.sv",
    "rtl/mcfe_meta.sv",
    "rtl/mcfe_meta_way.sv",
    "rtl/mcfe_regs.sv",
    "rtl/mcfe_req_port.sv",
    "rtl/mcfe_reset_sync.sv",
    "rtl/mcfe_rob.sv",
    "rtl/mcfe_rob_out.sv",
    "rtl/mcfe_rob_state.sv",
    "rtl/mcfe_rob_store.sv",
    "rtl/mcfe_rx_fifo.sv",
    "rtl/mcfe_rx_lane.sv",
    "rtl/mcfe_sram_rf.sv",
    "rtl/mcfe_sram_size.sv",
    "rtl/mcfe_sram_tag.sv",
    "rtl/mcfe_sync.sv",
    "rtl/mcfe_trim.sv",
    "rtl/mcfe_tx_lane.sv",
    "rtl/mcfe_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcfe_tb",
    "files": [
      "tb/mcfe_ref_pkg.sv",
      "tb/mcfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scatter",
      "+test=evict",
      "+test=directed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=rx_phase",
      "+test=lane_errors",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mcfe_ref_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_sectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
