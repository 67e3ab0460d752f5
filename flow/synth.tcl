yosys -import

source flow/settings.tcl
set top ssm
file mkdir $reports

set cell_lib [lindex [dict get $corner_libs slow] 0]
set macro_libs [lrange [dict get $corner_libs slow] 1 end]

# Scan flops come in after the floorplan and the clock gates only where the RTL
# instantiates them; the rest as in placement.
set dont_use [concat $flow_dont_use [dict values $scan_twins] sg13g2_sdfbbp_1 sg13g2_antennanp]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $cell_lib {*}$macro_libs
set include_args [lmap dir [expr {[info exists ::env(SSM_INCLUDES)] ? $::env(SSM_INCLUDES) : ""}] {string cat -I $dir}]
read_slang --top $top -D SYNTHESIS --keep-hierarchy {*}$include_args {*}$::env(SSM_RTL)
hierarchy -check -top $top

# Macros and clock gates stay as instantiated, even where an output is unread.
setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_slgcp_1

# COARSE, PER MODULE
synth -top $top -run :fine

# FLATTEN
# Instance paths become the cell names (u_lane0.u_crv_table.u_macro).
flatten
opt_clean -purge

# FINE
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Registers take the name of the signal they hold (u_lane0.p2_word_reg[5]).
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# LOGIC MAPPING
# The delay-oriented script without ABC's own buffering: placement buffers
# the long and wide nets from real positions.
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" \
  -liberty $cell_lib {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

# CHECKS
tee -o $reports/synth_check.txt check
check -assert -mapped
set liberty_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args

# CELL COUNT
proc count {pattern} {
  return [lindex [tee -q -s result.string select -count {*}$pattern] 0]
}
set total [count "t:sg13g2_*"]
set buffers [count "t:sg13g2_buf_*"]
set ties [count "t:sg13g2_tiehi t:sg13g2_tielo"]
set registers [count "t:sg13g2_dfrbp* t:sg13g2_dl*"]
set gates [count "t:sg13g2_slgcp_1"]
set macros [count "t:RM_IHPSG13_*"]
set summary [open $reports/synth_cells.txt w]
puts $summary "cells            [expr {$total}]"
puts $summary "buffers          $buffers"
puts $summary "ties             $ties"
puts $summary "logic_cells      [expr {$total - $buffers - $ties}]"
puts $summary "registers        $registers"
puts $summary "clock_gates      $gates"
puts $summary "macros           $macros"
close $summary
puts [exec cat $reports/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
