{
  "top": "gondel_map",
  "files": [
    "rtl/gondel_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/codebook_ram.sv",
    "rtl/lane_input.sv",
    "rtl/lattice_encoder.sv",
    "rtl/precoder.sv",
    "rtl/amplitude_map.sv",
    "rtl/lane_config.sv",
    "rtl/monitor_tap.sv",
    "rtl/map_lane.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sample_fifo.sv",
    "rtl/axi_regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/adapt_strobe.sv",
    "rtl/adapt_tags.sv",
    "rtl/adapt_accum.sv",
    "rtl/adapt_ctrl.sv",
    "rtl/gondel_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "mon_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mon_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gondel_map_tb",
    "files": [
      "tb/gondel_model_pkg.sv",
      "tb/gondel_map_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=enable",
      "+test=tables",
      "+test=adapt",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_mon",
      "+test=reset_all +seed=1",
      "+test=axi_errors",
      "+test=tag_reuse",
      "+test=reset_all +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gondel_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "map_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/gondel_map.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}