include = ["signoff/ssm.limits.toml", "signoff/ssm.power.toml"]
name = "ssm_revb"
design = "design.json"

[vars]
flow = "build/flow_revb"           # revision B's ECO results; another run's copy by -D flow=DIR
start = "build/flow"               # revision A's signed-off results

[files]
synth = "$start/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[timing]
max_slew_ns = 0.6                  # revision B maximum transition on core nets

# After the locked catch-all, so that it binds revision B's 60 ps of hold uncertainty
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.06, 0.225]

[[mode]]
name = "func"
sdc = ["constraints/ssm_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssm_revb_shift.sdc"]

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
built = "$start/ssm.power.toml"

[[allow]]
what = "unread_input"
names = ["trk1_data[14]"]
reason = "bit 14 of a track word is reserved and ignored; lane 0 reads it only in configuration words, which lane 1 never carries"

# The statement of work freezes SRAMs, pins, clock tree, power grid and scan
# chains in revision B. The grid's Metal5 straps, the SRAM places and the chain
# order are held by the project's own revision B checks.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1"]

# At most 3% of instances added, resized or moved
[[goal]]
figure = "revb_changed_pct"
value = "(cells_added + cells_resized + cells_moved) * 100 / placed_cells"
max = 3
