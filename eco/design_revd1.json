{
  "top": "ssm",
  "files": [
    "build/revd1/rtl/ssm_pkg.sv",
    "build/revd1/rtl/ssm_clock_gate.sv",
    "build/revd1/rtl/ssm_sram_256x64.sv",
    "build/revd1/rtl/ssm_sram_256x32.sv",
    "build/revd1/rtl/ssm_secded_encode.sv",
    "build/revd1/rtl/ssm_secded_decode.sv",
    "build/revd1/rtl/ssm_phi_predictor.sv",
    "build/revd1/rtl/ssm_z_unit.sv",
    "build/revd1/rtl/ssm_status.sv",
    "build/revd1/rtl/ssm_hitmap.sv",
    "build/revd1/rtl/ssm_window.sv",
    "build/revd1/rtl/ssm_selector.sv",
    "build/revd1/rtl/ssm_slice.sv",
    "build/revd1/rtl/ssm_frame_control.sv",
    "build/revd1/rtl/ssm_hitmaps.sv",
    "build/revd1/rtl/ssm_table_port.sv",
    "build/revd1/rtl/ssm_config.sv",
    "build/revd1/rtl/ssm_lane.sv",
    "build/revd1/rtl/ssm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssm_tb",
    "files": [
      "build/revd1/model/ssm_model.sv",
      "build/revd1/tb/ssm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=frames",
      "+test=reset",
      "+test=matching",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stepping"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revd1/model/ssm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
