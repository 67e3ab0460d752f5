set stage eco_revb
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
set revb_results build/flow_revb
set reports $revb_results/reports
file mkdir $reports
set step_file $reports/${stage}_steps.txt
close [open $step_file w]
load_stage $results/final.odb $repair_corners
set block [ord::get_db_block]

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
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set held_nets [get_nets [lmap net [list {*}[clock_tree_nets] [$block findNet scan_en]] {$net getName}]]
puts "[llength $held_nets] clock and scan enable nets held"

# EXTRACTED PARASITICS
# Nets that repair changes are estimated as at placement (EST-0027, R15).
extract_corners $revb_results/start.spef $repair_corners
est::set_parasitics_src placement
set before [dict create setup [sta::worst_slack -max -scene slow] hold [sta::worst_slack -min -scene fast] \
  slew [sta::max_slew_violation_count]]
step extraction

# REPAIR AND ROUTE
# Transition first, then hold with revision B's uncertainty, then setup, with
# scan_en free so that shift paths are repaired too. Placed cells are locked,
# so that only new and resized cells move, and stay locked through the route,
# because the diodes' legalization moved nine clock buffers when they were
# free (R17). The incremental global route is opened first, so that it
# follows the changed cells.
proc repair_and_route {round} {
  global block held_nets reports revb_slew_margin eco_cap_margin revb_hold_margin
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_dont_touch $held_nets
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $revb_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -hold_margin $revb_hold_margin
  repair_timing -setup -repair_tns 100
  unlock_resized_cells $placed
  detailed_placement
  check_placement
  # Antenna repair may need a diode on a held net, so the hold ends here.
  unset_dont_touch $held_nets
  set_case_analysis 0 [get_ports scan_en]
  puts "round $round: [llength [changed_cells $placed]] cells new, resized or moved"
  step repair_$round

  route_along_guides $reports/eco_revb_congestion_$round.rpt
  step global_route_$round
  set result [detailed_route_with_antennas $reports/eco_revb_drc.rpt $reports/eco_revb_antennas.txt]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  return $result
}

repair_and_route 1

# SECOND ROUND
# The first round judged the nets that it changed from placement estimates.
# After it, three input paths missed hold by up to 18 ps and 29 pins were over
# 0.6 ns (R20), so what is left is repaired again on the extracted route.
extract_corners $revb_results/round1.spef $repair_corners
est::set_parasitics_src placement
step extraction_2
lassign [repair_and_route 2] markers antenna_nets

write_db $revb_results/6_eco_revb.odb
write_db $revb_results/final.odb
write_def $revb_results/final.def
write_verilog $revb_results/final.v
step write

# TIMING AFTER EXTRACTION
extract_corners $revb_results/final.spef $repair_corners
set timing $reports/eco_revb_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set hold_counts [hold_histogram]
set findings [design_findings $reports/eco_revb]
lassign [register_clock_slew typ $clock_pin_slew_typ] typ_slew typ_slew_pin typ_slew_over
if {$typ_slew_over} {
  lappend findings "$typ_slew_over register clock pins over $clock_pin_slew_typ ns at the typical corner, worst $typ_slew_pin"
}
step checks

# SUMMARY
set added 0
set resized 0
set moved 0
foreach inst [changed_cells $start_cells] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    incr moved
  }
}
set summary [open $reports/eco_revb.txt w]
puts $summary [format "cells_added         %d" $added]
puts $summary [format "cells_resized       %d" $resized]
puts $summary [format "cells_moved         %d" $moved]
puts $summary [format "start_cells         %d" [dict size $start_cells]]
puts $summary [format "changed_share_pct   %.2f" [expr {100.0 * ($added + $resized + $moved) / [dict size $start_cells]}]]
puts $summary [format "before_repair       setup %.3f ns slow, hold %.3f ns fast, %d slew violations" \
  [dict get $before setup] [dict get $before hold] [dict get $before slew]]
puts $summary [format "router_markers      %d" $markers]
puts $summary [format "antenna_nets        %d" $antenna_nets]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $summary [format "setup_tns_%s_ns   %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_tns_%s_ns    %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}
dict for {corner counts} $hold_counts {
  dict for {bound count} $counts {
    puts $summary [format "hold_endpoints_%s_under_%s_ns %d" $corner $bound $count]
  }
}
puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
puts $summary [format "clock_pin_slew_typ_ns %.3f (%s)" $typ_slew $typ_slew_pin]
foreach finding $findings {
  puts $summary "FINDING $finding"
}
close $summary
puts [exec cat $reports/eco_revb.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/eco_revb.txt"
}
