{
  "top": "apricot",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/cg_cell.sv",
    "rtl/rf_sram.sv",
    "rtl/clk_ctrl.sv",
    "rtl/iss_ctrl.sv",
    "rtl/tile_seq.sv",
    "rtl/bank_arb.sv",
    "rtl/rf_bank.sv",
    "rtl/rd_xbar.sv",
    "rtl/mat_stage.sv",
    "rtl/vec_collect.sv",
    "rtl/wb_ctrl.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_sync.sv",
    "rtl/apricot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "apricot_tb",
    "files": [
      "model/apricot_model_pkg.sv",
      "tb/ring_node.sv",
      "tb/apricot_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,samebank,workload_unpaced",
      "+test=backpressure,fullqueue",
      "+test=hazard",
      "+test=core_reset,reload",
      "+test=statusreset",
      "+test=ring_reset",
      "+test=ring,ringchain",
      "+test=tiles",
      "+test=timing,aging",
      "+test=sleep,wbissue",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/apricot_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
