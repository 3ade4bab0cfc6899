{
  "top": "wae",
  "files": [
    "rtl/wae_pkg.sv",
    "rtl/wae_clock_gate.sv",
    "rtl/wae_sram_256x128.sv",
    "rtl/wae_sram_256x64.sv",
    "rtl/wae_sram_256x34.sv",
    "rtl/wae_sram_256x32.sv",
    "rtl/wae_crc32_advance.sv",
    "rtl/wae_crc32_data.sv",
    "rtl/wae_clocks.sv",
    "rtl/wae_ingress.sv",
    "rtl/wae_splitter_login.sv",
    "rtl/wae_splitter_lowest.sv",
    "rtl/wae_splitter_fifo.sv",
    "rtl/wae_splitter_framer.sv",
    "rtl/wae_splitter.sv",
    "rtl/wae_staging.sv",
    "rtl/wae_egress.sv",
    "rtl/wae_sequencer.sv",
    "rtl/wae_status.sv",
    "rtl/wae_mac_tx.sv",
    "rtl/wae_control.sv",
    "rtl/wae_cfg_bridge.sv",
    "rtl/wae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wae_tb",
    "files": [
      "model/wae_model.sv",
      "tb/wae_agents.sv",
      "tb/wae_bench.sv",
      "tb/wae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=abort",
      "+test=errors",
      "+test=failures",
      "+test=failure_offsets",
      "+test=cancel",
      "+test=exchanges",
      "+test=ring_full",
      "+test=resets",
      "+test=reset_lengths",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wae_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wae_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
