# Stands in for revision C's ECO until its database exists: one new scan
# register behind a flop of chain 0 in a copy of revision B's final database,
# with revision A's chain report given the same line, a first-stage report
# that counts it, and the copy extracted again.
set check revc-standin
source scripts/check_common.tcl

set out [input STANDIN_OUT]
set chain_report [input STANDIN_CHAINS]
set position [input STANDIN_POSITION 100]
set name u_lane0.p3_corrected_reg
read_db $out/final.odb
set block [ord::get_db_block]

# NEIGHBOUR
# The flop at the position must drive the next scan input directly, so that
# the new register goes between the two without a buffer.
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set index 0} {$index < $position} {incr index} {
  lassign [lindex [next_links $net] 0] kind flop
  set net [[$flop findITerm Q] getNet]
}
set next_scan ""
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set next_scan $iterm
  }
}
if {$next_scan eq ""} {
  fail "[$flop getName] does not drive a scan input directly"
}

# NEW REGISTER
set register [odb::dbInst_create $block [$flop getMaster] $name]
lassign [$flop getLocation] x y
$register setOrient [$flop getOrient]
$register setLocation $x [expr {$y + 2 * [[$flop getMaster] getHeight]}]
$register setPlacementStatus PLACED
foreach pin {CLK SCE RESET_B VDD VSS} {
  [$register findITerm $pin] connect [[$flop findITerm $pin] getNet]
}
[$register findITerm D] connect $net
[$register findITerm SCD] connect $net
set output [odb::dbNet_create $block ${name}_scan]
[$register findITerm Q] connect $output
$next_scan disconnect
$next_scan connect $output

# CHAIN REPORT
set channel [open $chain_report]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set chain ""
set inserted 0
set written {}
foreach line $lines {
  if {[regexp {^chain (\d+): (\d+) flops, (.*)$} $line -> chain count rest] && $chain == 0} {
    set line "chain 0: [expr {$count + 1}] flops, $rest"
  }
  lappend written $line
  if {$chain eq "0" && $line eq "  [$flop getName]"} {
    lappend written "  $name"
    incr inserted
  }
}
if {$inserted != 1} {
  fail "[$flop getName] found $inserted times in chain 0 of $chain_report"
}
file mkdir $out/reports
set channel [open $out/reports/scan_chains.txt w]
puts $channel [join $written \n]
close $channel
set channel [open $out/reports/eco_revc.txt w]
puts $channel [format "cells_added         %d" 1]
close $channel

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
# Extracted again, as the split scan net lost a pin. The new nets have no wire.
set_thread_count [input CHECK_THREADS 3]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
foreach corner [dict keys $corner_libs] {
  corner_spef $out/final.spef $corner
}
puts "INFO $check: $name inserted after [$flop getName] (chain 0, position [expr {$position + 1}]) in $out"
