{
  "top": "omsk_kvg",
  "files": [
    "rtl/kvg_pkg.sv",
    "rtl/kvg_sync.sv",
    "rtl/kvg_reset_sync.sv",
    "rtl/kvg_port_gate.sv",
    "rtl/kvg_clock_gate.sv",
    "rtl/kvg_sram_256x128.sv",
    "rtl/kvg_sram_256x32.sv",
    "rtl/kvg_apb.sv",
    "rtl/kvg_regs.sv",
    "rtl/kvg_cmd.sv",
    "rtl/kvg_block_table.sv",
    "rtl/kvg_gather.sv",
    "rtl/kvg_axi_rx.sv",
    "rtl/kvg_staging.sv",
    "rtl/kvg_reader.sv",
    "rtl/kvg_lane.sv",
    "rtl/kvg_dot.sv",
    "rtl/kvg_softmax.sv",
    "rtl/kvg_out.sv",
    "rtl/kvg_pass.sv",
    "rtl/omsk_kvg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvg_tb",
    "files": [
      "tb/kvg_tb_pkg.sv",
      "tb/kvg_tb_axi.sv",
      "tb/kvg_tb_stream.sv",
      "tb/kvg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bound +latency=400",
      "+test=interleave",
      "+test=skew",
      "+test=backpressure",
      "+test=contexts",
      "+test=resets",
      "+test=errors",
      "+test=numerics",
      "+test=short",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/omsk_kvg.sdc"
    ]
  },
  "goal": {
    "figure": "stream_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "KVG_LANES": "32"
  }
}
