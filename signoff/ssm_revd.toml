include = ["signoff/ssm.limits.toml", "signoff/ssm.power.toml"]
name = "ssm_revd"
design = "eco/design_revd.json"

[vars]
flow = "build/flow_revd"           # revision D's ECO results; another run's copy by -D flow=DIR
start = "build/flow_revc"          # revision C's signed-off results

[files]
synth = "$start/synth/synth.v"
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
reason = "scan chains are stitched by location after placement, and revision C's ECO inserts its registers into them"

[[rebuilt]]
committed = "signoff/ssm.power.toml"
built = "$flow/ssm.power.toml"

[[allow]]
what = "unread_input"
names = ["trk1_data[14]"]
reason = "bit 14 of a track word is reserved and ignored; lane 0 reads it only in configuration words, which lane 1 never carries"

# Revision D adds spare cells only, so everything of revision C is held: ports,
# pins, outline, the placement of every cell, the clock tree and the supply
# layer. The grid's Metal5 straps, the SRAM places and the scan chain order
# are held by the project's own revision D checks.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "the frozen clock-tree key counts every cell with a clock pin as a sink whatever drives it, so the spare registers, whose clock is tied low, would be reported as added sinks although the tree is untouched; the project's own checks hold the real tree"

# Exactly the spare cells added: 88 groups of 18
[[goal]]
figure = "revd_cells_added"
value = "cells_added"
min = 1584
max = 1584

# No cell of revision C moved, resized or removed
[[goal]]
figure = "revc_cells_moved_resized_or_removed"
value = "cells_moved + cells_resized + cells_removed"
max = 0
