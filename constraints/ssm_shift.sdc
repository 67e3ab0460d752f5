# SCAN SHIFT MODE
# The tester drives and samples every pin at a quarter of the 40 ns shift period.
set clk_period 40.0
set scan_enable 1
set input_west 10.0
set input_south 10.0
set output_east 10.0
set input_north 10.0
set output_north 10.0

source [file join [file dirname [info script]] ssm.sdc]
