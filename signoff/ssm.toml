include = ["signoff/ssm.limits.toml", "signoff/ssm.power.toml"]
design = "design.json"

[vars]
flow = "build/flow"                # results of the flow; another run's copy by -D flow=DIR

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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
built = "$flow/ssm.power.toml"

[[allow]]
what = "unread_input"
names = ["trk1_data[14]"]
reason = "bit 14 of a track word is reserved and ignored; lane 0 reads it only in configuration words, which lane 1 never carries"
