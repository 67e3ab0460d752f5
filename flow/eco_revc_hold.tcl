set stage eco_revc_hold
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
source flow/eco_revb_common.tcl
load_stage $revb_results/6_eco_revc.odb $repair_corners
set block [ord::get_db_block]
puts "zero extensions taken off [strip_zero_extensions $revb_results/wires_hold_start.def] nets"

set ::clock_tree_built 1
read_constraints $revb_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set channel [open $revb_results/start_cells.txt]
set start_cells [read $channel]
close $channel
step constraints

# HOLD ON THE NEW LINKS
# Revision B's final stage puts one buffer in front of a hold endpoint in each
# round and stops when a round leaves as many misses as the one before. The
# new registers of neighbouring stages sit on leaves up to 250 ps apart (R35:
# p4 to p5 of lane 1 at -41 ps), which takes more than one buffer, so every
# endpoint under the margin gets its whole chain here, from the extraction of
# the ECO stage's route.
set hold_delay 0.025                ;# ns, one sg13g2_buf_1 at the fast corner, at least
extract_apart hold_start $repair_corners
set ends [dict create]
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $revb_hold_margin] {
    set pin [get_full_name [[$path_end path] pin]]
    set slack [$path_end slack]
    if {![dict exists $ends $pin] || [dict get $ends $pin] > $slack} {
      dict set ends $pin $slack
    }
  }
}

remove_fillers
set placed [lock_placed_cells]
global_route -start_incremental
set added 0
set lines {}
dict for {pin slack} $ends {
  set setup [get_property [get_pins $pin] slack_max]
  set count [expr {int(ceil(($revb_hold_margin - $slack * 1e9) / $hold_delay))}]
  if {$setup < 0.3 + $count * 0.1} {
    fail "hold endpoint $pin ($slack) has only $setup ns of setup slack for $count buffers"
  }
  for {set index 1} {$index <= $count} {incr index} {
    incr added
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] \
      -buffer_name hold_buffer_revc_$added -net_name hold_net_revc_$added
  }
  lappend lines [format "hold_endpoint       %s %.3f ns, %d buffers" $pin [expr {$slack * 1e9}] $count]
  puts [lindex $lines end]
}
lassign [legalize_within_bound $placed $revb_reports/eco_revc_hold_moves.txt] moves reverted
step repair

lassign [route_touched_nets $placed hold] routed markers violations antenna_nets
write_revb_results 6_eco_revc_hold
if {$violations > 0} {
  fail "$violations rule violations, listed in $revb_reports/eco_revb_rules_hold*.rpt"
}
revb_summary eco_revc_hold $start_cells [list {*}$lines \
  [format "hold_buffers        %d" $added] \
  [format "round_hold          %d nets routed, %s" $routed $moves] \
  [format "rule_violations     %d" $violations] \
  [format "antenna_nets        %d" $antenna_nets]]
