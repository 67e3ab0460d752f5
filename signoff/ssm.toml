include = ["signoff/ssm.limits.toml", "signoff/ssm.power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[timing]
max_slew_ns = 1.0                  # revision A maximum transition on core nets

[[mode]]
name = "func"
sdc = ["constraints/ssm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[rebuilt]]
committed = "signoff/ssm.power.toml"
built = "build/flow/ssm.power.toml"
