{
  "top": "spike_hub",
  "files": [
    "build/b1/src/rtl/axon_queue.v",
    "build/b1/src/rtl/egress_expand.v",
    "build/b1/src/rtl/sram_256x64.v",
    "build/b1/src/rtl/egress_lookup.v",
    "build/b1/src/rtl/clock_gate.v",
    "build/b1/src/rtl/egress_queue.v",
    "build/b1/src/rtl/ingress_filter.v",
    "build/b1/src/rtl/ingress_queue.v",
    "build/b1/src/rtl/table_port.v",
    "build/b1/src/rtl/up_port.v",
    "build/b1/src/rtl/core_slice.v",
    "build/b1/src/rtl/ahb_slave.v",
    "build/b1/src/rtl/synchronizer.v",
    "build/b1/src/rtl/reset_sync.v",
    "build/b1/src/rtl/cfg_bridge.v",
    "build/b1/src/rtl/cfg_regs.v",
    "build/b1/src/rtl/credit_counter.v",
    "build/b1/src/rtl/credit_return.v",
    "build/b1/src/rtl/flit_queue.v",
    "build/b1/src/rtl/down_tree.v",
    "build/b1/src/rtl/rr_arbiter.v",
    "build/b1/src/rtl/rtr_alloc.v",
    "build/b1/src/rtl/rtr_input.v",
    "build/b1/src/rtl/rtr_output.v",
    "build/b1/src/rtl/rtr_xbar.v",
    "build/b1/src/rtl/tree_arb_root.v",
    "build/b1/src/rtl/tree_arb_row.v",
    "build/b1/src/rtl/spike_hub.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "spike_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "spike_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spike_hub_tb",
    "files": [
      "build/b1/src/tb/ref/hub_model.sv",
      "build/b1/src/tb/spike_hub_tb.sv"
    ],
    "inc": [
      "build/b1/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +revision=b1",
      "+test=random +seed=1 +revision=b1",
      "+test=random +seed=2 +revision=b1",
      "+test=random +seed=3 +revision=b1",
      "+test=random +seed=4 +revision=b1",
      "+test=tables +revision=b1",
      "+test=ahb_errors +revision=b1",
      "+test=resets +revision=b1",
      "+test=errors +revision=b1",
      "+test=stalls +revision=b1",
      "+test=local +revision=b1 +then=wildcard",
      "+test=retention +revision=b1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b1/src/tb/ref/hub_model.sv",
  "macros": [
    "fakeram_256x64",
    "core_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spike_hub/config.mk",
    "sdc": [
      "constraints/spike_hub_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
