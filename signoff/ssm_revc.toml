include = ["signoff/ssm.limits.toml", "signoff/ssm.power.toml"]
name = "ssm_revc"
design = "eco/design_revc.json"

[vars]
flow = "build/flow_revc"           # revision C's ECO results; another run's copy by -D flow=DIR
start = "build/flow_revb"          # revision B's signed-off results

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
reason = "scan chains are stitched by location after placement, and the ECO inserts its registers into them"

[[rebuilt]]
committed = "signoff/ssm.power.toml"
built = "$flow/ssm.power.toml"

[[allow]]
what = "unread_input"
names = ["trk1_data[14]"]
reason = "bit 14 of a track word is reserved and ignored; lane 0 reads it only in configuration words, which lane 1 never carries"

# Revision C is a functional change, so the netlist and its logic differ from
# revision B's. Ports, pins, outline, the clock tree, the supply layer and every
# placed cell of revision B are held. The grid's Metal5 straps, the SRAM places
# and the scan chain order are held by the project's own revision C checks.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
except = ["u_lane*.p*_corrected_reg"]
reason = "the corrected flag's new registers are new sinks of their stages' gated clock leaves"

# At most 0.5% of instances added, resized or moved
[[goal]]
figure = "revc_changed_pct"
value = "(cells_added + cells_resized + cells_moved) * 100 / placed_cells"
max = 0.5

# No cell of revision B moved or removed
[[goal]]
figure = "revb_cells_moved_or_removed"
value = "cells_moved + cells_removed"
max = 0
