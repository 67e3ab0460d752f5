{
  "top": "ssm",
  "files": [
    "build/revc/rtl/ssm_pkg.sv",
    "build/revc/rtl/ssm_clock_gate.sv",
    "build/revc/rtl/ssm_sram_256x64.sv",
    "build/revc/rtl/ssm_sram_256x32.sv",
    "build/revc/rtl/ssm_secded_encode.sv",
    "build/revc/rtl/ssm_secded_decode.sv",
    "build/revc/rtl/ssm_phi_predictor.sv",
    "build/revc/rtl/ssm_z_unit.sv",
    "build/revc/rtl/ssm_status.sv",
    "build/revc/rtl/ssm_hitmap.sv",
    "build/revc/rtl/ssm_window.sv",
    "build/revc/rtl/ssm_selector.sv",
    "build/revc/rtl/ssm_slice.sv",
    "build/revc/rtl/ssm_frame_control.sv",
    "build/revc/rtl/ssm_hitmaps.sv",
    "build/revc/rtl/ssm_table_port.sv",
    "build/revc/rtl/ssm_config.sv",
    "build/revc/rtl/ssm_lane.sv",
    "build/revc/rtl/ssm.sv"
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
      "build/revc/model/ssm_model.sv",
      "build/revc/tb/ssm_tb.sv"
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
  "model": "build/revc/model/ssm_model.sv",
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
