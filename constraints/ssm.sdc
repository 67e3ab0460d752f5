# Shared by the mode files, which set clk_period, scan_enable and the port budgets
# (input_west, input_south, input_north, output_east, output_north) before sourcing it.

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.040 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# scan_en chooses between capture (0) and shift (1); each mode holds it at its own value.
set_case_analysis $scan_enable [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_transition 1.0 [current_design]
set_max_transition 0.6 -clock_path [get_clocks clk]
set_max_fanout 8 [current_design]

# PORT ELECTRICALS
# The timing model sessions set ideal_port_drive, because a driving cell here would be
# counted into every arc of the model. Every other reader leaves it unset.
if {![info exists ::ideal_port_drive] || !$::ideal_port_drive} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.030 [all_inputs]
set_load 0.030 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: segment streams
set west_inputs [get_ports {seg_sl0[*] seg_sl1[*] seg_sl2[*] seg_sl3[*] seg_frame seg_tag[*]}]
set_input_delay {*}$outside -max $input_west $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# south: tracks, configuration packets and reset
set south_inputs [get_ports {trk0_valid trk0_data[*] trk1_valid trk1_data[*] rst_n}]
set_input_delay {*}$outside -max $input_south $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs

# east: results
set east_outputs [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]
set_output_delay {*}$outside -max $output_east $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# north: scan
set north_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_north $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set north_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $output_north $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs
