set stage eco
source flow/common.tcl
load_stage $results/6_route.odb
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
# One extraction serves both corners. Its slack was within the hold margin of
# the sign-off figures on this design.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_eco_before.spef
}
set before [dict create]
foreach corner {slow fast} {
  dict set before setup_$corner [sta::worst_slack -max -scene $corner]
  dict set before hold_$corner [sta::worst_slack -min -scene $corner]
}
step extraction

# REPAIR
# Cells already in place are locked, so that only new and resized cells move.
# scan_en is free, as in the earlier repairs, so that shift paths count too.
# Sign-off times the slow corner with 12% more capacitance than this
# extraction, hence the slew and capacitance margins.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
step repair

# CHANGED CELLS
set changed_insts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  incr changed_insts
}

# ROUTE AGAIN
# The router cannot read back its own off-grid jogs at SRAM pins and ports
# (DRT-1010), and routing along the first route's guides stalled on 14
# markers (run R10), so every signal net is routed again from a new global
# route, as in the route stage.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
puts "$changed_insts cells new, resized or moved"
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
global_connect
step global_route

# DETAILED ROUTE
filler_placement $filler_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
step detailed_route

foreach round {1 2} {
  if {![check_antennas]} break
  remove_fillers
  set repaired [repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin]
  filler_placement $filler_cells
  global_connect
  if {!$repaired} break
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  step antenna_round_$round
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]
}

write_db $results/6_eco.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
step write

# TIMING AFTER EXTRACTION
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
set_case_analysis 0 [get_ports scan_en]
set timing $reports/eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set findings [design_findings $reports/eco]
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
puts $summary [format "router_markers      %d" $markers]
puts $summary [format "antenna_nets        %d" $antenna_nets]
puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
foreach finding $findings {
  puts $summary "FINDING $finding"
}
close $summary
puts [exec cat $reports/eco.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/eco.txt"
}
