# FUNCTIONAL MODE
set clk_period 7.5
set scan_enable 0
set input_west 3.75
set input_south 3.0
set output_east 3.4

# The scan pins have no functional budget of their own and take the general one.
set input_north 3.0
set output_north 3.4

source [file join [file dirname [info script]] ssm.sdc]
