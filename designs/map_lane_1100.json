{
  "top": "map_lane",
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
    "rtl/map_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gondel_map_tb",
    "files": [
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
      "build/grade1100/gondel_map_rev2/rtl/gondel_map.sv",
      "build/grade1100/gondel_map_rev2/tb/gondel_model_pkg.sv",
      "build/grade1100/gondel_map_rev2/tb/gondel_map_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/map_lane_1100.func.sdc"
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
