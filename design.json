{
  "top": "grimma_tc",
  "files": [
    "rtl/tc_clock_gate.sv",
    "rtl/tc_sync.sv",
    "rtl/tc_reset_sync.sv",
    "rtl/tc_sram_256x128.sv",
    "rtl/tc_sram_256x64.sv",
    "rtl/tc_sram_256x34.sv",
    "rtl/tc_generation.sv",
    "rtl/tc_lookup.sv",
    "rtl/tc_tag_array.sv",
    "rtl/tc_fetch.sv",
    "rtl/tc_bundle_store.sv",
    "rtl/tc_aligner.sv",
    "rtl/tc_fetch_queue.sv",
    "rtl/tc_fill.sv",
    "rtl/tc_protect_bank.sv",
    "rtl/tc_protect.sv",
    "rtl/tc_page_report.sv",
    "rtl/tc_counters.sv",
    "rtl/tc_apb.sv",
    "rtl/grimma_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grimma_tc_tb",
    "files": [
      "tb/grimma_tc_bench_pkg.sv",
      "tb/grimma_tc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_seq",
      "+test=fill_order",
      "+test=store_loop",
      "+test=reports",
      "+test=contention",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=wrap",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/grimma_tc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fetch_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
