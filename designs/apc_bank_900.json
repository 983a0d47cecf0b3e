{
  "top": "apc_bank",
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
    "rtl/apc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "apc_tb",
    "files": [
      "rtl/apc_reset_sync.sv",
      "rtl/apc_port_fifo.sv",
      "rtl/apc_port_verdict.sv",
      "rtl/apc_net_inv.sv",
      "rtl/apc_port.sv",
      "rtl/apc_axi_slave.sv",
      "rtl/apc_cfg_bridge.sv",
      "rtl/apc_top.sv",
      "tb/apc_ref_model.sv",
      "tb/apc_scoreboard.sv",
      "tb/apc_stimulus.sv",
      "tb/apc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/apc_bank/config.mk",
    "sdc": [
      "constraints/apc_bank_900_func.sdc"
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
