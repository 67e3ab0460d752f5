set stage eco_revb_final
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
set revb_results build/flow_revb
set reports $revb_results/reports
set step_file $reports/${stage}_steps.txt
close [open $step_file w]
load_stage $revb_results/6_eco_revb.odb $repair_corners
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_constraints $revb_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
step constraints

# EXTRACTED PARASITICS
# The repair below reads the extraction only. The resizer's estimates, from
# placement or from the global route, missed every net that the ECO left over
# 0.6 ns (R21), so nothing here is estimated.
extract_corners $revb_results/6_eco_revb.spef $repair_corners
set before [dict create setup [sta::worst_slack -max -scene slow] hold [sta::worst_slack -min -scene fast] \
  slew [sta::max_slew_violation_count]]
step extraction

# DRIVERS OVER THE LIMIT
# Every driver of a net with a pin over the SDC's 0.6 ns less the margin, at
# any corner. The tighter limit holds only for this report. The database keeps
# the escapes of bus brackets in instance names, which OpenSTA drops.
set revb_max_transition 0.6         ;# ns, as in the SDC
set final_slew_margin 0.10          ;# of the limit
set tight [expr {$revb_max_transition * (1.0 - $final_slew_margin)}]
set_max_transition $tight [current_design]
report_check_types -max_slew -violators > $reports/eco_revb_final_slew_before.txt
set_max_transition $revb_max_transition [current_design]
set drivers [dict create]
set channel [open $reports/eco_revb_final_slew_before.txt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  foreach pin [get_pins -of_objects $net -filter "direction==output"] {
    dict set drivers [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]] $net
  }
}
close $channel
puts "[dict size $drivers] drivers of nets over [format %.2f $tight] ns"

# REPAIR
# A driver is given the next larger size of its cell. Where the cell has no
# larger size, a sg13g2_buf_4 beside it drives the net instead. Placed cells
# stay locked, except the resized ones, which the legalization may move.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set buffered 0
dict for {name net} $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "driver $name not found in the database"
  }
  set master [[$inst getMaster] getName]
  set larger ""
  if {[regexp {^(.*_)(\d+)$} $master -> family size]} {
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && [$db findMaster $family$candidate] ne "NULL"} {
        set larger $family$candidate
        break
      }
    }
  }
  if {$larger ne ""} {
    $inst swapMaster [$db findMaster $larger]
    puts "resized $name from $master to $larger"
  } else {
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
    puts "buffered [get_full_name $net] after $name ($master)"
  }
}
unlock_resized_cells $placed
detailed_placement
check_placement
set changed [changed_cells $placed]
puts "[llength $changed] cells new, resized or moved"
step repair

# ROUTE AGAIN
route_along_guides $reports/eco_revb_final_congestion.rpt
step global_route
lassign [detailed_route_with_antennas $reports/eco_revb_final_drc.rpt $reports/eco_revb_final_antennas.txt] markers antenna_nets
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

write_db $revb_results/6_eco_revb_final.odb
write_db $revb_results/final.odb
write_def $revb_results/final.def
write_verilog $revb_results/final.v
step write

# TIMING AFTER EXTRACTION
extract_corners $revb_results/final.spef $repair_corners
set timing $reports/eco_revb_final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set hold_counts [hold_histogram]
set findings [design_findings $reports/eco_revb_final]
lassign [register_clock_slew typ $clock_pin_slew_typ] typ_slew typ_slew_pin typ_slew_over
if {$typ_slew_over} {
  lappend findings "$typ_slew_over register clock pins over $clock_pin_slew_typ ns at the typical corner, worst $typ_slew_pin"
}
step checks

# SUMMARY
set summary [open $reports/eco_revb_final.txt w]
puts $summary [format "drivers_repaired    %d" [dict size $drivers]]
puts $summary [format "changed_cells       %d" [llength $changed]]
puts $summary [format "before_repair       setup %.3f ns slow, hold %.3f ns fast, %d slew violations" \
  [dict get $before setup] [dict get $before hold] [dict get $before slew]]
puts $summary [format "router_markers      %d" $markers]
puts $summary [format "antenna_nets        %d" $antenna_nets]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f" $corner [sta::worst_slack -min -scene $corner]]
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
puts [exec cat $reports/eco_revb_final.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/eco_revb_final.txt"
}
