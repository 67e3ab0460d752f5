yosys -import

# Synthesis as in flow/synth.tcl, with the hierarchy kept, so that the mapped
# area can be read per module. Flattening in the flow removes a little logic
# across module edges, so the total here is slightly above the flow's.
source flow/settings.tcl
set top ssm
set out [expr {[info exists ::env(AREA_OUT)] ? $::env(AREA_OUT) : "build/area"}]
file mkdir $out

set cell_lib [lindex [dict get $corner_libs slow] 0]
set macro_libs [lrange [dict get $corner_libs slow] 1 end]
set dont_use [concat $flow_dont_use [dict values $scan_twins] sg13g2_sdfbbp_1 sg13g2_antennanp]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $cell_lib {*}$macro_libs
read_slang --top $top -D SYNTHESIS --keep-hierarchy {*}$::env(SSM_RTL)
hierarchy -check -top $top
setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_slgcp_1

# MAPPING PER MODULE
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" \
  -liberty $cell_lib {*}$dont_use_args -constr $constraints
opt_clean -purge

# REPORT
set liberty_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $out/stat.json stat -json {*}$liberty_args
