set check revb-count
source scripts/check_common.tcl

set mode [input CHECK_MODE]
set out [input CHECK_OUT]
set hold_uncertainty [input REVB_HOLD_UNCERTAINTY 0.060]
set transition_limit [input REVB_MAX_TRANSITION 0.6]
file mkdir $out
load_layout [input CHECK_DB]
set block [ord::get_db_block]

# CONSTRAINTS
# Revision B's hold uncertainty replaces the SDC's.
set ::clock_tree_built 1
read_constraints [mode_sdc $mode]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set parasitics [read_parasitics [input CHECK_SPEF]]
set held [constraint_lines {^set_clock_uncertainty -hold .*$}]
if {[llength $held] != 1 || ![regexp {\s([0-9.]+)\s} [lindex $held 0] -> applied] || abs($applied - $hold_uncertainty) > 1e-6} {
  fail "hold uncertainty not applied: $held"
}

set instances 0
foreach inst [$block getInsts] {
  if {![physical_only [$inst getMaster]]} {
    incr instances
  }
}

set record [open $out/revb_$mode.txt w]
puts $record "mode $mode"
puts $record "parasitics $parasitics"
puts $record "hold_uncertainty_ns $applied"
puts $record "max_transition_ns $transition_limit"
puts $record "instances $instances"

# HOLD
foreach corner [dict keys $corner_libs] {
  set failing 0
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0.0} continue
    puts $record [format "hold %s %s %.4f" $corner [get_full_name [get_property $path_end endpoint]] $slack]
    incr failing
  }
  puts "INFO $mode $corner: $failing hold endpoints fail with [format %.0f [expr {$applied * 1000}]] ps"
}

# TRANSITIONS
# Every pin is read, because a net's worst slew is at its far loads. A net
# over the limit is booked to its driver.
foreach corner [dict keys $corner_libs] {
  set scene [sta::find_scene $corner]
  set drivers {}
  foreach pin [get_pins */* -filter "direction==input || direction==output || direction==bidirect"] {
    set slew [scene_slew $pin $scene]
    if {$slew <= $transition_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name "port:[get_full_name $net]"
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {![$candidate is_top_level_port]} {
        set name [get_full_name $candidate]
      }
    }
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  dict for {name slew} $drivers {
    puts $record [format "slew %s %s %.4f" $corner $name $slew]
  }
  puts "INFO $mode $corner: [dict size $drivers] drivers with a net over $transition_limit ns"
}
puts $record "end"
close $record
