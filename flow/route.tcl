set stage route
source flow/common.tcl
source flow/routing.tcl
load_stage $results/5_cts.odb $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
step constraints

# SRAM PIN DIODES
# The SRAMs' LEFs carry no antenna values, so check_antennas cannot see a long
# net into or out of them. A diode goes beside every SRAM input and beside every
# gate an SRAM output drives. The clock pin is left out, as its branch buffer is adjacent.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A diode for an SRAM input is put in the channel past the halo, where the legalizer finds room.
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq $sram_clock_pin} continue
    lassign [pin_center $iterm] x y
    if {[$iterm isInputSignal]} {
      set channel_y [expr {$y < ([$box yMin] + [$box yMax]) / 2
        ? [$box yMin] - ($macro_halo_pin + 2.0) * $dbu
        : [$box yMax] + ($macro_halo_pin + 2.0) * $dbu}]
      add_diode $net $x $channel_y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[pin_center $load]
        }
      }
    }
  }
}
puts "$diodes diodes at SRAM pins"
global_connect
detailed_placement
check_placement -verbose
step sram_diodes

# GLOBAL ROUTE
# Metal2 and Metal3 are held back harder than the stock flat adjustment, which
# halves detailed routing time on IHP at this size.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [global_route_overflow $reports/route_congestion.rpt -allow_congestion]
set summary [open $reports/route_global.txt w]
puts $summary [format "overflow            %d" $overflow]
close $summary
puts "global route overflow: $overflow"
step global_route

# An overflowing design is not taken into detailed routing.
if {$overflow > 0} {
  write_db $results/6_1_global_route_failed.odb
  fail "global route overflow $overflow, congestion in $reports/route_congestion.rpt"
}

# REPAIR AT GLOBAL ROUTE
# Global-route parasitics move the clock arrivals enough to undo part of the
# tree stage's hold repair, so setup and hold are repaired again, with scan_en
# free as before. Cells that the legalizer moves are routed again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set cells_before_repair [llength [$block getInsts]]
# Global-route estimates miss detours, hence the margins.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
global_route -start_incremental
detailed_placement
set overflow [global_route_overflow $reports/route_congestion_repair.rpt -end_incremental]
if {$overflow > 0} {
  write_db $results/6_1_global_route_failed.odb
  fail "global route overflow $overflow after repair, congestion in $reports/route_congestion_repair.rpt"
}
global_connect
check_placement -verbose
puts "$repair_cells cells added by repair at global route"
step repair_global

# TIMING AT GLOBAL ROUTE
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set timing $reports/route_global_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
set summary [open $reports/route_global.txt a]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "setup_tns_%s_ns   %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $summary [format "hold_tns_%s_ns    %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}
close $summary
puts [exec cat $reports/route_global.txt]
step global_timing

# ANTENNAS
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $reports/route_global_antennas.txt
step antennas

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $results/6_1_global_route.odb
step fill

# DETAILED ROUTE
lassign [detailed_route_with_antennas $reports/route_drc.rpt $reports/route_antennas.txt] markers antenna_nets

write_db $results/6_route.odb
step write

# TIMING AFTER EXTRACTION
# Extraction drops the router's patches, so it comes after the database is written.
extract_corners $results/6_route.spef $repair_corners
set timing $reports/route_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -setup -scenes slow -digits 3 >> $timing
report_clock_skew -hold -scenes fast -digits 3 >> $timing

# Router markers and antenna nets are recorded here and judged by sign-off, so
# that a dirty route still reaches GDS and a complete sign-off report.
set findings [design_findings $reports/route]
set open_items {}
if {$markers} {
  lappend open_items "$markers router markers, in $reports/route_drc.rpt"
}
if {$antenna_nets} {
  lappend open_items "$antenna_nets nets break antenna rules, in $reports/route_antennas.txt"
}
step checks

# SUMMARY
set summary [open $reports/route.txt w]
puts $summary [format "global_overflow     %d" $overflow]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "setup_tns_%s_ns   %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $summary [format "hold_tns_%s_ns    %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}
puts $summary [format "sram_diodes         %d" $diodes]
puts $summary [format "repair_cells_global %d" $repair_cells]
puts $summary [format "router_markers      %d" $markers]
puts $summary [format "antenna_nets        %d" $antenna_nets]
puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
puts $summary [format "max_fanout_violations %d" [sta::max_fanout_violation_count]]
foreach finding $findings {
  puts $summary "FINDING $finding"
}
foreach item $open_items {
  puts $summary "OPEN $item"
}
close $summary
puts [exec cat $reports/route.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/route.txt"
}
