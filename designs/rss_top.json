{
  "top": "rss_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_32x46.sv",
    "rtl/rx_parser.sv",
    "rtl/toeplitz_hash.sv",
    "rtl/queue_lookup.sv",
    "rtl/desc_fifo.sv",
    "rtl/port_registers.sv",
    "rtl/rss_port.sv",
    "rtl/table_clear.sv",
    "rtl/context_store.sv",
    "rtl/flow_bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/qm_merge.sv",
    "rtl/top_registers.sv",
    "rtl/rss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rss_tb",
    "files": [
      "tb/rss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=parser",
      "+test=reorder",
      "+test=replaced",
      "+test=timeout",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random",
      "+test=skewed_spray"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rss_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "rss_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rss_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}