{
  "top": "ssm",
  "files": [
    "rtl/ssm_pkg.sv",
    "rtl/ssm_clock_gate.sv",
    "rtl/ssm_sram_256x64.sv",
    "rtl/ssm_sram_256x32.sv",
    "rtl/ssm_secded_encode.sv",
    "rtl/ssm_secded_decode.sv",
    "rtl/ssm_phi_predictor.sv",
    "rtl/ssm_z_unit.sv",
    "rtl/ssm_status.sv",
    "rtl/ssm_hitmap.sv",
    "rtl/ssm_window.sv",
    "rtl/ssm_selector.sv",
    "rtl/ssm_slice.sv",
    "rtl/ssm_frame_control.sv",
    "rtl/ssm_hitmaps.sv",
    "rtl/ssm_table_port.sv",
    "rtl/ssm_config.sv",
    "rtl/ssm_lane.sv",
    "rtl/ssm.sv"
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
      "model/ssm_model.sv",
      "tb/ssm_tb.sv"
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
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssm_model.sv",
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
