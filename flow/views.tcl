set stage views
source flow/common.tcl

# Each timing view is written in a session of its own, with only its corner
# loaded, because with several corners loaded the fast view takes the slow
# corner's clock-to-output delays and would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views build/views
file mkdir $views

read_db $results/final.odb
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
source $rc_script
set ::clock_tree_built 1
read_constraints $flow_sdc
read_spef -corner $corner $results/final.spef
step read

# The SDC's driving cell on the clock port would be counted into every arc of
# the model (about 25 ps), so the clock port is driven ideally here.
set_input_transition 0 [get_ports clk]
write_timing_model -scene $corner -library_name ssm_$corner $views/ssm_$corner.lib
step timing_model

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ssm.lef
  write_verilog $views/ssm.v
  file copy -force $results/final.spef $views/ssm.spef
  file copy -force $results/final.gds $views/ssm.gds
  foreach sdc [list constraints/ssm.sdc $flow_sdc $shift_sdc] {
    file copy -force $sdc $views/[file tail $sdc]
  }
  step abstract
}
