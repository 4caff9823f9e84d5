{
  "top": "spike_hub",
  "files": [
    "rtl/axon_queue.v",
    "rtl/egress_expand.v",
    "rtl/sram_256x64.v",
    "rtl/egress_lookup.v",
    "rtl/clock_gate.v",
    "rtl/egress_queue.v",
    "rtl/ingress_filter.v",
    "rtl/ingress_queue.v",
    "rtl/table_port.v",
    "rtl/up_port.v",
    "rtl/core_slice.v",
    "rtl/ahb_slave.v",
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/cfg_bridge.v",
    "rtl/cfg_regs.v",
    "rtl/credit_counter.v",
    "rtl/credit_return.v",
    "rtl/flit_queue.v",
    "rtl/down_tree.v",
    "rtl/rr_arbiter.v",
    "rtl/rtr_alloc.v",
    "rtl/rtr_input.v",
    "rtl/rtr_output.v",
    "rtl/rtr_xbar.v",
    "rtl/tree_arb_root.v",
    "rtl/tree_arb_row.v",
    "rtl/spike_hub.v"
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
      "tb/ref/hub_model.sv",
      "tb/spike_hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=tables",
      "+test=ahb_errors",
      "+test=resets",
      "+test=errors",
      "+test=stalls",
      "+test=local",
      "+test=retention"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref/hub_model.sv",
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
