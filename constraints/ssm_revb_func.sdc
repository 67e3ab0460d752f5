# FUNCTIONAL MODE, REVISION B
source [file join [file dirname [info script]] ssm_func.sdc]

# Revision B's hold margin and transition limit, after first-sample testing
set_clock_uncertainty -hold 0.060 [get_clocks clk]
set_max_transition 0.6 [current_design]
