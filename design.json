{
  "top": "fgu",
  "files": [
    "rtl/fgu_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_ingress.sv",
    "rtl/demap.sv",
    "rtl/aligner.sv",
    "rtl/xbuf.sv",
    "rtl/ingress.sv",
    "rtl/map_store.sv",
    "rtl/reader.sv",
    "rtl/cfg.sv",
    "rtl/core_ctrl.sv",
    "rtl/async_fifo.sv",
    "rtl/xcross.sv",
    "rtl/reply_queue.sv",
    "rtl/remap.sv",
    "rtl/client_table.sv",
    "rtl/egress.sv",
    "rtl/fgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tx",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fgu_tb",
    "files": [
      "tb/fgu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ppm_slow",
      "+test=ppm_fast",
      "+test=swap",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=align",
      "+test=wrap",
      "+test=skew",
      "+test=collide",
      "+test=handover",
      "+test=capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fgu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fgu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fgu_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
