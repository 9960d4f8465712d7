{
  "top": "sce_top",
  "files": [
    "rtl/sce_clock_gate.sv",
    "rtl/sce_bank_ram.sv",
    "rtl/lane_config.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_desc_queue.sv",
    "rtl/lane_arg_decoder.sv",
    "rtl/lane_prefix_sum.sv",
    "rtl/lane_span_queue.sv",
    "rtl/lane_bank_scheduler.sv",
    "rtl/lane_bank_array.sv",
    "rtl/lane_byte_crossbar.sv",
    "rtl/lane_packer.sv",
    "rtl/lane_egress.sv",
    "rtl/sce_lane.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_async_fifo.sv",
    "rtl/top_ingress_tracker.sv",
    "rtl/top_parser.sv",
    "rtl/top_dispatch.sv",
    "rtl/top_merge.sv",
    "rtl/sce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_noc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_top_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/sce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=config_after_last",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=malformed",
      "+test=unaligned_rows",
      "+test=config",
      "+test=dispatch_rate",
      "+test=config_wait",
      "+test=noc_reset +noc_period_ns=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "sce_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_top/config.mk",
    "sdc": [
      "constraints/sce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
