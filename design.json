{
  "top": "csi_engine",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/report_unpacker.sv",
    "rtl/report_store.sv",
    "rtl/beam_table.sv",
    "rtl/query_front_end.sv",
    "rtl/dequantizer.sv",
    "rtl/overlap_kernel.sv",
    "rtl/correlator_lane.sv",
    "rtl/lane_combiner.sv",
    "rtl/eigen_synthesizer.sv",
    "rtl/result_port.sv",
    "rtl/result_buffer.sv",
    "rtl/ahb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/csi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_engine_tb",
    "files": [
      "tb/csi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=updates",
      "+test=errors",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=ahb_core_reset",
      "+test=rebuild_order",
      "+test=report_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csi_engine_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_query_latency_cycles",
    "claimed": 29
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}