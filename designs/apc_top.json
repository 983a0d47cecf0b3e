{
  "top": "apc_top",
  "files": [
    "rtl/apc_pkg.sv",
    "rtl/apc_clock_gate.sv",
    "rtl/apc_sram_256x32.sv",
    "rtl/apc_regfile_128x64.sv",
    "rtl/apc_book_mux.sv",
    "rtl/apc_bank_arbiter.sv",
    "rtl/apc_bank_ingress.sv",
    "rtl/apc_bank_check.sv",
    "rtl/apc_bank_verdict.sv",
    "rtl/apc_bank_counters.sv",
    "rtl/apc_bank_config.sv",
    "rtl/apc_bank_clear.sv",
    "rtl/apc_bank.sv",
    "rtl/apc_reset_sync.sv",
    "rtl/apc_port_fifo.sv",
    "rtl/apc_port_verdict.sv",
    "rtl/apc_net_inv.sv",
    "rtl/apc_port.sv",
    "rtl/apc_axi_slave.sv",
    "rtl/apc_cfg_bridge.sv",
    "rtl/apc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "apc_tb",
    "files": [
      "tb/apc_ref_model.sv",
      "tb/apc_scoreboard.sv",
      "tb/apc_stimulus.sv",
      "tb/apc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=banked",
      "+test=checks",
      "+test=forwarding",
      "+test=config_race",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=clear",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/apc_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "apc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/apc_top/config.mk",
    "sdc": [
      "constraints/apc_top_900_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
