set stage eco_revb
source flow/common.tcl
source flow/routing.tcl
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

# EXTRACTED PARASITICS
# Nets that repair changes are estimated as at placement. With only a SPEF
# read, the resizer gives a changed net no wire at all (EST-0027), and a
# sg13g2_buf_1 was then left driving 700 um (R15).
extract_corners $revb_results/start.spef $repair_corners
est::set_parasitics_src placement
set before [dict create]
foreach corner {slow fast} {
  dict set before setup_$corner [sta::worst_slack -max -scene $corner]
  dict set before hold_$corner [sta::worst_slack -min -scene $corner]
}
dict set before slew [sta::max_slew_violation_count]
step extraction

# FROZEN OBJECTS
# The clock tree's nets and the scan enable are held, and repair leaves clock
# cells alone. The SRAMs are placed firm and the grid is special wiring.
# Every placed cell is locked, so that only new and resized cells move.
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}
# Only the nets are held: a held clock gate would also refuse a buffer on its enable.
set held_nets [get_nets [lmap net [list {*}[clock_tree_nets] [$block findNet scan_en]] {$net getName}]]
set_dont_touch $held_nets
puts "[llength $held_nets] clock and scan enable nets held"

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
# Transition first, then hold with revision B's uncertainty, then setup, with
# scan_en free so that shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $revb_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $revb_hold_margin
repair_timing -setup -repair_tns 100
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Antenna repair may need a diode on a held net, so the hold ends with the repair.
unset_dont_touch $held_nets
step repair

# TOUCHED NETS
# A net is routed again when a cell on it is new, resized or moved.
set changed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} continue
  lappend changed_cells $inst
}
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[llength $changed_cells] cells new, resized or moved, [dict size $touched] nets to route again"

# ROUTE THE TOUCHED NETS
global_route -start_incremental
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set overflow [global_route_overflow $reports/eco_revb_congestion.rpt -end_incremental]
if {$overflow > 0} {
  fail "global route overflow $overflow, congestion in $reports/eco_revb_congestion.rpt"
}
global_connect
step global_route

filler_placement $filler_cells
global_connect
set reroute touched
utl::teeStringBegin
set failed [catch {detailed_route_with_antennas $reports/eco_revb_drc.rpt $reports/eco_revb_antennas.txt} result]
set log [utl::teeStringEnd]

# ROUTE EVERY NET AGAIN
# The router cannot read back its own off-grid jogs at SRAM pins and ports
# (DRT-1010, as in R10). When it stops on them, every signal net is routed
# again from a new global route, as revision A's ECO does.
if {$failed} {
  if {![regexp {DRT-1010} $log]} {
    fail "detailed route: $result"
  }
  set reroute all
  puts "detailed route stopped on [regexp -all {DRT-1010} $log] off-grid jogs (DRT-1010); routing every signal net again"
  remove_fillers
  route_all_again $reports/eco_revb_congestion_all.rpt
  step global_route_all
  set result [detailed_route_with_antennas $reports/eco_revb_drc.rpt $reports/eco_revb_antennas.txt]
}
lassign $result markers antenna_nets

write_db $revb_results/6_eco_revb.odb
write_db $revb_results/final.odb
write_def $revb_results/final.def
write_verilog $revb_results/final.v
step write

# TIMING AFTER EXTRACTION
extract_corners $revb_results/final.spef $repair_corners
set_case_analysis 0 [get_ports scan_en]
set timing $reports/eco_revb_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set findings [design_findings $reports/eco_revb]
lassign [register_clock_slew typ $clock_pin_slew_typ] typ_slew typ_slew_pin typ_slew_over
step checks

# SUMMARY
set added 0
set resized 0
set moved 0
foreach inst $changed_cells {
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
puts $summary [format "changed_share_pct   %.2f" [expr {100.0 * [llength $changed_cells] / [dict size $start_cells]}]]
puts $summary [format "nets_rerouted       %s" [expr {$reroute eq "all" ? "all signal nets" : [dict size $touched]}]]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f (before %.3f)" $corner [sta::worst_slack -max -scene $corner] [dict get $before setup_$corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f (before %.3f)" $corner [sta::worst_slack -min -scene $corner] [dict get $before hold_$corner]]
  puts $summary [format "setup_tns_%s_ns   %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_tns_%s_ns    %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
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
puts [exec cat $reports/eco_revb.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/eco_revb.txt"
}
