set stage eco_revb
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
source flow/eco_revb_common.tcl
load_stage $results/final.odb $repair_corners
set block [ord::get_db_block]
puts "zero extensions taken off [strip_zero_extensions $revb_results/wires_start.def] nets"

set ::clock_tree_built 1
read_constraints $revb_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
step constraints

# FROZEN OBJECTS
# The clock tree's nets and the scan enable are held during repair, and repair
# leaves clock cells alone. The SRAMs are placed firm and the grid is special
# wiring. Only the nets are held: a held clock gate would also refuse a buffer
# on its enable.
set start_cells [cell_places]
set channel [open $revb_results/start_cells.txt w]
puts $channel $start_cells
close $channel
# The flag is set on the database's nets, because get_nets does not find the
# tree's nets whose names hold escaped brackets (744 of them, R23).
set held_nets [list {*}[clock_tree_nets] [$block findNet scan_en]]
puts "[llength $held_nets] clock and scan enable nets held"

# EXTRACTED PARASITICS
# Nets that repair changes are estimated as at placement (EST-0027, R15).
extract_apart start $repair_corners
est::set_parasitics_src placement
set before [format "before_repair       setup %.3f ns slow, hold %.3f ns fast, %d slew violations" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::max_slew_violation_count]]
step extraction

# REPAIR
# Transition first, then hold with revision B's uncertainty, then setup, with
# scan_en free so that shift paths are repaired too. The incremental global
# route is opened first, so that it follows the new and moved cells.
remove_fillers
set placed [lock_placed_cells]
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $revb_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $revb_hold_margin
repair_timing -setup -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
lassign [legalize_within_bound $placed $revb_reports/eco_revb_moves_1.txt] moves reverted
# Antenna repair may need a diode on a held net, so the hold ends here.
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "round 1: [llength [changed_cells $placed]] cells new, resized or moved, [llength $reverted] resizes taken back"
step repair_1

# ROUTE
lassign [route_touched_nets $placed 1] routed markers violations antenna_nets
write_revb_results 6_eco_revb

if {$violations > 0} {
  fail "$violations rule violations, listed in $revb_reports/eco_revb_rules_1*.rpt"
}
revb_summary eco_revb $start_cells [list $before \
  [format "round_1             %d nets routed, %d resizes taken back, %s" $routed [llength $reverted] $moves] \
  [format "router_markers      %d (the router's own report)" $markers] \
  [format "rule_violations     %d" $violations] \
  [format "antenna_nets        %d" $antenna_nets]]
