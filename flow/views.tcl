set part $::env(VIEW_PART)
set views $::env(VIEW_OUT)
set stage views_[file tail $views]_$part
if {$part eq "model"} {
  set corner $::env(VIEW_CORNER)
  append stage _$corner
}
source flow/common.tcl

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

# TIMING MODEL
# Each corner is written in a session of its own, with only its corner loaded,
# because with several corners loaded the fast model takes the slow corner's
# clock-to-output delays and would hide hold misses at the chip level.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
source $rc_script
set ::clock_tree_built 1
set ::ideal_port_drive 1
read_constraints $flow_sdc
read_spef -corner $corner $results/final.spef
step constraints

write_timing_model -scene $corner -library_name ssm_$corner $views/ssm_$corner.lib
step timing_model
