set check hold-area
source scripts/check_common.tcl

set db [input CHECK_DB]
set limit [input HOLD_AREA_LIMIT 8]
set tree_report [input HOLD_TREE_REPORT]
set out [input CHECK_OUT]
file mkdir $out
if {![file isfile $db]} {
  fail "no database $db"
}
read_db $db
set block [ord::get_db_block]

# AREAS
# Hold repair runs in the tree stage and may run again after it. The resizer
# names every buffer it adds holdN, revision B's final stage hold_buffer_R_N and
# revision C's hold stage hold_buffer_revc_N.
# Fill, decap and diodes are not cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(\d+|_buffer_\d+_\d+|_buffer_revc_\d+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}

# STAGE COUNTS
# The names must not find more buffers than the stages report adding. Later
# stages report every cell their repair adds or changes, which bounds their share.
proc report_figure {path key} {
  set channel [open $path]
  set found [regexp -line "^$key\\s+(\\d+)\\s*\$" [read $channel] -> value]
  close $channel
  if {!$found} {
    fail "$path has no $key line"
  }
  return $value
}
if {![file isfile $tree_report]} {
  fail "no tree stage report $tree_report"
}
set tree_count [report_figure $tree_report hold_buffers]
set later_count 0
foreach {path key} [input HOLD_LATER_REPORTS none] {
  if {[file isfile $path]} {
    incr later_count [report_figure $path $key]
  }
}
if {$hold_count == 0 || $hold_count > $tree_count + $later_count} {
  fail "$hold_count instances named holdN, against $tree_count from the tree stage and at most $later_count later"
}

# SHARE
set share [expr {100.0 * $hold_area / $cell_area}]
set report [open $out/hold_area.txt w]
puts $report "database $db"
puts $report [format "hold_buffers          %d (%s)" $hold_count [join [lmap {name count} $hold_masters {string cat "$count $name"}] ", "]]
puts $report [format "stage_counts          %d from the tree stage, at most %d later" $tree_count $later_count]
puts $report [format "hold_buffer_area_um2  %.0f" $hold_area]
puts $report [format "cell_area_um2         %.0f" $cell_area]
puts $report [format "hold_share_pct        %.2f (limit below %s)" $share $limit]
close $report

set detail [format "%d buffers, %.0f of %.0f um2, %.2f %% (limit below %s %%)" $hold_count $hold_area $cell_area $share $limit]
if {$share >= $limit} {
  fail $detail
}
puts "PASS hold-area: $detail"
