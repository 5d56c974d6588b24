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
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/gondel_map.sv",
      "tb/gondel_model_pkg.sv",
      "tb/gondel_map_tb.sv"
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
  "model": "tb/gondel_model_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/map_lane.func.sdc"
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