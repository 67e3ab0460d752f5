set check utilization
source scripts/check_common.tcl

set db [input START_DB]
set target [input UTILIZATION_TARGET 56]
set tolerance [input UTILIZATION_TOLERANCE 0.5]
set out [input CHECK_OUT]
file mkdir $out
if {![file isfile $db]} {
  fail "no database $db"
}
read_db $db
set block [ord::get_db_block]
set db_handle [ord::get_db]

# AREAS
# A flop that has not been swapped yet counts at the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
set cells 0
set twinned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[physical_only $master]} continue
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db_handle findMaster [dict get $scan_twins [$master getName]]]
    incr twinned
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells == 0} {
  fail "$db has no core or no cells"
}
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The floorplan stage's own figure is shown beside ours when its report is there.
set stage_figure "not found"
set stage_report [input FLOORPLAN_REPORT none]
if {[file isfile $stage_report]} {
  set channel [open $stage_report]
  regexp -line {^utilization\s+([0-9.]+)} [read $channel] -> stage_figure
  close $channel
}

set report [open $out/utilization.txt w]
puts $report "database $db"
puts $report [format "cells            %d (%d counted as scan twins)" $cells $twinned]
puts $report [format "cell_area_um2    %.0f" $cell_area]
puts $report [format "macro_area_um2   %.0f" $macro_area]
puts $report [format "core_area_um2    %.0f" $core_area]
puts $report [format "utilization_pct  %.2f (target %s +- %s, floorplan stage %s)" $share $target $tolerance $stage_figure]
close $report

set detail [format "%.2f %% at the start, target %s +- %s %%" $share $target $tolerance]
if {abs($share - $target) > $tolerance} {
  fail $detail
}
puts "PASS utilization: $detail"
