{
  "top": "core_slice",
  "files": [
    "build/b1/src/rtl/clock_gate.v",
    "build/b1/src/rtl/sram_256x64.v",
    "build/b1/src/rtl/axon_queue.v",
    "build/b1/src/rtl/egress_expand.v",
    "build/b1/src/rtl/egress_lookup.v",
    "build/b1/src/rtl/egress_queue.v",
    "build/b1/src/rtl/ingress_filter.v",
    "build/b1/src/rtl/ingress_queue.v",
    "build/b1/src/rtl/table_port.v",
    "build/b1/src/rtl/up_port.v",
    "build/b1/src/rtl/core_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "spike_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "spike_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "core_slice_tb",
    "files": [
      "build/b1/src/tb/core_slice_bench_pkg.sv",
      "build/b1/src/tb/ref/core_slice_model.sv",
      "build/b1/src/tb/core_slice_spike_source.sv",
      "build/b1/src/tb/core_slice_axon_sink.sv",
      "build/b1/src/tb/core_slice_up_tree.sv",
      "build/b1/src/tb/core_slice_down_tree.sv",
      "build/b1/src/tb/core_slice_cfg_master.sv",
      "build/b1/src/tb/core_slice_tb.sv"
    ],
    "inc": [
      "build/b1/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +revision=b1",
      "+test=random +seed=1 +revision=b1",
      "+test=random +seed=2 +revision=b1",
      "+test=random +seed=3 +revision=b1",
      "+test=tables +revision=b1",
      "+test=reset +revision=b1",
      "+test=stalls +revision=b1",
      "+test=drops +revision=b1",
      "+test=retention +revision=b1",
      "+test=wildcard +revision=b1",
      "+test=ways +revision=b1",
      "+test=wildcard_tables +revision=b1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b1/src/tb/ref/core_slice_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/core_slice/config.mk",
    "sdc": [
      "constraints/core_slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
