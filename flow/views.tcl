set part $::env(VIEW_PART)
set views $::env(VIEW_OUT)
set stage views_[file tail $views]_$part
if {$part eq "model"} {
  set corner $::env(VIEW_CORNER)
  append stage _$corner
}
if {$part eq "sdc"} {
  set mode $::env(VIEW_MODE)
  append stage _$mode
}
source flow/common.tcl
set reports $views/logs
set step_file $reports/${stage}_steps.txt
close [open $step_file w]

set results $::env(VIEW_RESULTS)
set flow_sdc $::env(VIEW_SDC)
file mkdir $views
read_db $results/final.odb
step read

# ABSTRACT AND NETLIST
if {$part eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/ssm.lef
  write_verilog $views/ssm.v
  step abstract
  exit
}

# SDC OF EACH MODE
# Written out by OpenSTA once the tree is built, so that each port budget stands
# with its reference pin and the file needs nothing of this machine.
if {$part eq "sdc"} {
  read_libraries slow
  apply {{script} {source $script}} $rc_script
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  write_sdc -no_timestamp $views/ssm_$mode.sdc
  step sdc
  exit
}

# TIMING MODEL
# Each corner is written in a session of its own, with only its corner loaded,
# because with several corners loaded the fast model takes the slow corner's
# clock-to-output delays and would hide hold misses at the chip level.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
# In a scope of its own, as its loop over the corners would overwrite $corner here.
apply {{script} {source $script}} $rc_script
set ::clock_tree_built 1

# A driving cell on the ports would be counted into every arc of the model, so
# the SDC's set_driving_cell does nothing in this session.
proc set_driving_cell {args} {}
read_constraints $flow_sdc
read_corner_parasitics $results/final.spef $corner
step constraints

# The raw model, from which scripts/write_models.py makes the hand-off models.
file mkdir $views/model
write_timing_model -scene $corner -library_name ssm_$corner $views/model/ssm_${corner}_raw.lib
step timing_model
