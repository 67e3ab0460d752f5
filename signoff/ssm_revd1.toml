include = ["signoff/ssm.limits.toml", "signoff/ssm.power.toml"]
name = "ssm_revd1"
design = "eco/design_revd1.json"

[vars]
flow = "build/flow_revd1"          # revision D1's metal ECO results; another run's copy by -D flow=DIR
start = "build/flow_revd"          # revision D's signed-off results, with the spare cells

[files]
synth = "$flow/synth/synth.v"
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
built = "$flow/ssm.power.toml"

[[allow]]
what = "unread_input"
names = ["trk1_data[14]"]
reason = "bit 14 of a track word is reserved and ignored; lane 0 reads it only in configuration words, which lane 1 never carries"

# Revision D1 changes metal only. Every cell of revision D, spares and ties
# included, keeps its master and its place, so the base layers, ports, pins,
# outline and clock tree are held. The logic differs from revision D's, since
# spare gates are wired in.
[frozen]
start = "$start/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]

# No cell added, removed, moved or resized
[[goal]]
figure = "revd_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
