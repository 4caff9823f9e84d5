{
  "top": "core_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/axon_queue.v",
    "rtl/egress_expand.v",
    "rtl/egress_lookup.v",
    "rtl/egress_queue.v",
    "rtl/ingress_filter.v",
    "rtl/ingress_queue.v",
    "rtl/table_port.v",
    "rtl/up_port.v",
    "rtl/core_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "spike_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "spike_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "core_slice_tb",
    "files": [
      "tb/core_slice_bench_pkg.sv",
      "tb/ref/core_slice_model.sv",
      "tb/core_slice_spike_source.sv",
      "tb/core_slice_axon_sink.sv",
      "tb/core_slice_up_tree.sv",
      "tb/core_slice_down_tree.sv",
      "tb/core_slice_cfg_master.sv",
      "tb/core_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=tables",
      "+test=reset",
      "+test=stalls",
      "+test=drops",
      "+test=retention"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref/core_slice_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/core_slice/config.mk", "sdc": ["constraints/core_slice_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
