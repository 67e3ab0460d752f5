# Read after a mode's constraints for make clock-slew-fault: half the clock-path limit.
set_max_transition 0.3 -clock_path [get_clocks clk]
