{
  "top": "sce_lane",
  "files": [
    "build/aligned/rtl/sce_clock_gate.sv",
    "build/aligned/rtl/sce_bank_ram.sv",
    "build/aligned/rtl/lane_align.sv",
    "build/aligned/rtl/lane_config.sv",
    "build/aligned/rtl/lane_ingress.sv",
    "build/aligned/rtl/lane_desc_queue.sv",
    "build/aligned/rtl/lane_arg_decoder.sv",
    "build/aligned/rtl/lane_prefix_sum.sv",
    "build/aligned/rtl/lane_span_queue.sv",
    "build/aligned/rtl/lane_bank_scheduler.sv",
    "build/aligned/rtl/lane_bank_array.sv",
    "build/aligned/rtl/lane_byte_crossbar.sv",
    "build/aligned/rtl/lane_packer.sv",
    "build/aligned/rtl/lane_egress.sv",
    "build/aligned/rtl/sce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sce_lane_tb",
    "files": [
      "build/aligned/tb/sce_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/aligned/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backpressure",
      "+test=short_rows",
      "+test=config",
      "+test=reset",
      "+test=errors",
      "+test=odd_lengths",
      "+test=fill_order",
      "+test=random",
      "+test=joins",
      "+test=aligned"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_lane/config.mk",
    "sdc": [
      "constraints/sce_lane_flow.sdc"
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
