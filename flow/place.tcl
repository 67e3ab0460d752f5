set stage place
source flow/common.tcl
load_stage $results/3_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -]

# Placement and repair see scan_en free, so that its net is buffered like any
# other and the shift paths count. Timing is reported with the mode's value.
unset_case_analysis [get_ports scan_en]
step constraints

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven
write_db $results/4_global_place.odb
step global_placement

# SCAN CHAINS
source flow/scan_stitch.tcl
step scan_stitch

# PORT BUFFERS AND DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
step repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $results/4_place.odb
step detailed_placement

# TIMING
# Setup at the slow corner and hold at the fast one, both with the SDC's derates and uncertainty.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# One line a path for the RTL owners: slack, arrival, cells after the launching
# register or macro (buffers and inverters among them), start and end.
set worst [open $reports/place_worst_paths.txt w]
puts $worst [format "%8s %8s %6s %7s  %s" slack arrival cells buf/inv "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells -1
  set repeaters 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    incr cells
    if {$cells && [regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr repeaters
    }
  }
  puts $worst [format "%8.3f %8.3f %6d %7d  %s -> %s" [get_property $path_end slack] [get_property $point arrival] $cells $repeaters \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $worst

set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]

# CHECKS
set findings [design_findings $reports/place]
step checks

# SUMMARY
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/place.txt w]
puts $summary [format "setup_wns_slow_ns   %.3f" $setup_wns]
puts $summary [format "setup_tns_slow_ns   %.3f" $setup_tns]
puts $summary [format "hold_wns_fast_ns    %.3f" $hold_wns]
puts $summary [format "cells               %d" $cells]
puts $summary [format "cell_area_um2       %.0f" $cell_area]
puts $summary [format "utilization_pct     %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
puts $summary [format "max_fanout_violations %d" [sta::max_fanout_violation_count]]
foreach finding $findings {
  puts $summary "FINDING $finding"
}
close $summary
puts [exec cat $reports/place.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/place.txt"
}
