# Read after a mode's constraints for make clock-slew-fault: a clock-path limit
# of 0.1 ns, below the slew of any buffer's output pin in the tree.
set_max_transition 0.1 -clock_path [get_clocks clk]
