set stage eco_revb_fix
source flow/common.tcl
source flow/eco_revb_common.tcl
read_db $::env(FIX_DB)
set block [ord::get_db_block]
set tag $::env(FIX_TAG)

set names [dict create]
set channel [open $::env(FIX_NAMES)]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set names $name 1
}
close $channel

set held [hold_nets $names $revb_results/fix_patches_$tag.def]
puts "fix $tag: [dict size $names] nets routed again, [llength $held] nets held"
detailed_route -output_drc $revb_reports/eco_revb_fix_$tag.rpt -verbose 1 -droute_end_iter $revb_route_iterations
step detailed_route
release_nets $held
puts "fix $tag: zero extensions taken off [strip_zero_extensions $revb_results/fix_wires_$tag.def] nets"
write_db $::env(FIX_OUT)
write_def $::env(FIX_DEF)
