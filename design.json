{
  "top": "cpt",
  "files": [
    "rtl/cpt_pkg.sv",
    "rtl/cpt_sync.sv",
    "rtl/cpt_reset_sync.sv",
    "rtl/cpt_clock_gate.sv",
    "rtl/cpt_sram_512x64.sv",
    "rtl/cpt_sram_512x32_2p.sv",
    "rtl/cpt_sram_256x32_2p.sv",
    "rtl/cpt_sincos.sv",
    "rtl/cpt_rotator.sv",
    "rtl/cpt_cordic.sv",
    "rtl/cpt_power.sv",
    "rtl/cpt_lane.sv",
    "rtl/cpt_input.sv",
    "rtl/cpt_peak.sv",
    "rtl/cpt_phase_buffer.sv",
    "rtl/cpt_unwrap.sv",
    "rtl/cpt_loop_state.sv",
    "rtl/cpt_loop_filter.sv",
    "rtl/cpt_aiding.sv",
    "rtl/cpt_records.sv",
    "rtl/cpt_downlink.sv",
    "rtl/cpt_regs.sv",
    "rtl/cpt_bridge.sv",
    "rtl/cpt_ahb.sv",
    "rtl/cpt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.6368,
      "target_ns": 7.6368
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpt_tb",
    "files": [
      "tb/cpt_model_pkg.sv",
      "tb/cpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=loop",
      "+test=backpressure",
      "+test=aiding",
      "+test=slip",
      "+test=config",
      "+test=commit",
      "+test=ring",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb_pipeline"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cpt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cpt_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_dump",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}