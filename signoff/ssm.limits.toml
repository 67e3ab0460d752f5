# Urson-SSM, the specification's limits for the level ssm (flat block, revision A).
# Late-change targets (revision B hold uncertainty 60 ps, maximum transition 0.6 ns)
# and revision A's maximum transition of 1.0 ns stand in the project's own
# configurations, because an included value cannot be tightened by a later file.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                    # static drop per rail at the sustained workload

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks: core 133.3 MHz in func, scan shift 25 MHz in shift.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5

[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.225]     # hold 40 ps (revision A), setup 225 ps, every mode

# Ports in func: segment streams (west) 3.75 ns, tracks and configuration (south) 3.0 ns,
# results to the fitter (east) 3.4 ns. Budgets count from the mean clock arrival.
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 30

# Ports in shift: the tester's quarter of the 40 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Latency and throughput, from the sustained workload's FIGURE lines.
[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: track sampled to result launched, worst in the run
max = 12

[[goal]]
figure = "bench_frame_clear_cycles"  # FIGURE frame_clear_cycles: first to last result of a 16-track frame, inclusive, worst in the run
max = 8

# Outline after the area recovery: 56% utilization at the start, core 1,856.16 x 1,239.84 um,
# die 1,876.32 x 1,262.52 um (2,368,892 um2), about 1.5:1, long side east-west.
# Up to release 1.2 this goal held the outline of the first RTL freeze (2,572,000 um2).
[[goal]]
figure = "die_area_um2"
max = 2369000
