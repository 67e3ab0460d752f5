set stage eco
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
load_stage $results/6_route.odb $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
step constraints

# EXTRACTED PARASITICS
# Nets that repair changes are estimated as at placement. With only a SPEF
# read, the resizer gives a changed net no wire at all (EST-0027), and a
# sg13g2_buf_1 was then left driving 700 um (R15).
extract_corners $results/6_eco_before.spef $repair_corners
est::set_parasitics_src placement
set before [dict create]
foreach corner {slow fast} {
  dict set before setup_$corner [sta::worst_slack -max -scene $corner]
  dict set before hold_$corner [sta::worst_slack -min -scene $corner]
}
dict set before slew [sta::max_slew_violation_count]
step extraction

# REPAIR
# Cells already in place are locked, so that only new and resized cells move,
# and stay locked until the route is done, as the antenna diodes are
# legalized among them. scan_en is free, as in the earlier repairs, so that
# shift paths count too. The incremental global route is opened first, so
# that it follows every cell that the repair adds, resizes or moves.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]

# SRAM INPUT PINS
# An SRAM input allows 0.38 to 0.60 ns of transition by corner, against the
# core's 1.0 ns, and a net routed around a macro is longer than the repair's
# estimate of it (R29: the curvature table's A_MEN at 0.73 ns and two bit-mask
# pins at 0.60 and 0.67 ns after this stage). A pin over sram_pin_slew in the
# extraction gets a buffer of its own, placed at the pin, whose input takes
# the long wire at the core's limit. The bound is 75% of the SRAM's limit at
# the slow corner.
set sram_pin_slew 0.45              ;# ns
set sram_pin_buffer sg13g2_buf_2
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= $sram_pin_slew} continue
    set box [$iterm getBBox]
    incr pin_buffers
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name sram_pin_buffer_$pin_buffers -net_name sram_pin_net_$pin_buffers
  }
}
puts "$pin_buffers SRAM input pins over $sram_pin_slew ns buffered"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
unlock_resized_cells $placed
detailed_placement
check_placement
set changed_insts [llength [changed_cells $placed]]
puts "$changed_insts cells new, resized or moved"
step repair

# ROUTE AGAIN
route_along_guides $reports/eco_congestion.rpt
step global_route

# DETAILED ROUTE
lassign [detailed_route_with_antennas $reports/eco_drc.rpt $reports/eco_antennas.txt] markers antenna_nets
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

write_db $results/6_eco.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
step write

# TIMING AFTER EXTRACTION
extract_corners $results/final.spef $repair_corners
set_case_analysis 0 [get_ports scan_en]
set timing $reports/eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set hold_counts [hold_histogram]
set findings [design_findings $reports/eco]
lassign [register_clock_slew typ $clock_pin_slew_typ] typ_slew typ_slew_pin typ_slew_over
if {$typ_slew_over} {
  lappend findings "$typ_slew_over register clock pins over $clock_pin_slew_typ ns at the typical corner, worst $typ_slew_pin"
}
step checks

# SUMMARY
set summary [open $reports/eco.txt w]
puts $summary [format "changed_cells       %d" $changed_insts]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f (before %.3f)" $corner [sta::worst_slack -max -scene $corner] [dict get $before setup_$corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f (before %.3f)" $corner [sta::worst_slack -min -scene $corner] [dict get $before hold_$corner]]
  puts $summary [format "setup_tns_%s_ns   %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_tns_%s_ns    %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}
dict for {corner counts} $hold_counts {
  dict for {bound count} $counts {
    puts $summary [format "hold_endpoints_%s_under_%s_ns %d" $corner $bound $count]
  }
}
puts $summary [format "router_markers      %d" $markers]
puts $summary [format "antenna_nets        %d" $antenna_nets]
puts $summary [format "max_slew_violations %d (before %d)" [sta::max_slew_violation_count] [dict get $before slew]]
puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
puts $summary [format "clock_pin_slew_typ_ns %.3f (%s)" $typ_slew $typ_slew_pin]
foreach finding $findings {
  puts $summary "FINDING $finding"
}
close $summary
puts [exec cat $reports/eco.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/eco.txt"
}
