{
  "top": "gondel_map",
  "files": [
    "build/grade1100/gondel_map_rev2/rtl/gondel_pkg.sv",
    "build/grade1100/gondel_map_rev2/rtl/clock_gate.sv",
    "build/grade1100/gondel_map_rev2/rtl/codebook_ram.sv",
    "build/grade1100/gondel_map_rev2/rtl/lane_input.sv",
    "build/grade1100/gondel_map_rev2/rtl/lattice_encoder.sv",
    "build/grade1100/gondel_map_rev2/rtl/precoder.sv",
    "build/grade1100/gondel_map_rev2/rtl/amplitude_map.sv",
    "build/grade1100/gondel_map_rev2/rtl/lane_config.sv",
    "build/grade1100/gondel_map_rev2/rtl/monitor_tap.sv",
    "build/grade1100/gondel_map_rev2/rtl/map_lane.sv",
    "build/grade1100/gondel_map_rev2/rtl/sync_cell.sv",
    "build/grade1100/gondel_map_rev2/rtl/reset_sync.sv",
    "build/grade1100/gondel_map_rev2/rtl/sram_256x64.sv",
    "build/grade1100/gondel_map_rev2/rtl/sample_fifo.sv",
    "build/grade1100/gondel_map_rev2/rtl/axi_regs.sv",
    "build/grade1100/gondel_map_rev2/rtl/cfg_bridge.sv",
    "build/grade1100/gondel_map_rev2/rtl/adapt_strobe.sv",
    "build/grade1100/gondel_map_rev2/rtl/adapt_tags.sv",
    "build/grade1100/gondel_map_rev2/rtl/adapt_accum.sv",
    "build/grade1100/gondel_map_rev2/rtl/adapt_ctrl.sv",
    "build/grade1100/gondel_map_rev2/rtl/gondel_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "mon_clk",
      "period_ns": 4.545,
      "target_ns": 4.545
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
      "build/grade1100/gondel_map_rev2/tb/gondel_model_pkg.sv",
      "build/grade1100/gondel_map_rev2/tb/gondel_map_tb.sv"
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
  "model": "build/grade1100/gondel_map_rev2/tb/gondel_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "map_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/gondel_map_1100.func.sdc"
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
