{
  "top": "jauja_bc",
  "files": [
    "rtl/jbc_pkg.sv",
    "rtl/jbc_sync.sv",
    "rtl/jbc_reset_sync.sv",
    "rtl/jbc_clock_gate.sv",
    "rtl/jbc_sram_256x128.sv",
    "rtl/jbc_sram_256x64.sv",
    "rtl/jbc_isolation.sv",
    "rtl/jbc_mac_cell.sv",
    "rtl/jbc_mac_array.sv",
    "rtl/jbc_requantizer.sv",
    "rtl/jbc_weight_fetch.sv",
    "rtl/jbc_feature_store.sv",
    "rtl/jbc_history_store.sv",
    "rtl/jbc_patch_ingress.sv",
    "rtl/jbc_window_sequencer.sv",
    "rtl/jbc_softmax.sv",
    "rtl/jbc_call_egress.sv",
    "rtl/jbc_register_port.sv",
    "rtl/jbc_config_registers.sv",
    "rtl/jauja_bc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jauja_bc_tb",
    "files": [
      "tb/jauja_bc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=sparse",
      "+test=framing",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=window",
      "+test=margin",
      "+test=runner_up",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jbc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jauja_bc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Artificial Neural Network Processor with a Custom Instruction Set Architecture for Embedded Applications"
    ]
  }
}
