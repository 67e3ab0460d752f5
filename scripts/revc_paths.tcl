source scripts/check_common.tcl
set corner [input CHECK_CORNER]
set check "revc-paths $corner"
set results [input CHECK_RESULTS]
set spef [input CHECK_SPEF]
set sdc [input CHECK_SDC]
set out [input PATHS_OUT]
set side [dict get {slow max fast min} $corner]
set role [dict get {max setup min hold} $side]

# ROUTED BLOCK AT ONE CORNER
foreach path [list $results/final.odb $spef] {
  if {![file isfile $path]} {
    fail "no $path"
  }
}
set_thread_count [input CHECK_THREADS 4]
read_db $results/final.odb
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
# In a scope of its own, as its loop over the corners would overwrite $corner here.
apply {{script} {source $script}} $rc_script
set ::clock_tree_built 1
read_constraints $sdc
utl::teeStringBegin
read_spef -corner $corner [corner_spef $spef $corner]
set log [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log complaint]} {
  fail "$spef: $complaint"
}

# NEW REGISTERS
set registers [lsort [lmap cell [get_cells -quiet u_lane*.p*_corrected_reg] {get_full_name $cell}]]
if {![llength $registers]} {
  fail "no register u_lane*.p*_corrected_reg in $results/final.odb"
}

# A scan data pin is a chain link when its net leads back through buffers to
# a register output or a scan input port.
proc chain_source {pin} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[string match scan_in* [get_full_name $port]]} {
        return [get_full_name $port]
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] && [regexp {/Q(_N)?$} [get_full_name $driver]]} {
      return [get_full_name $driver]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return ""
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return ""
}

# HOLD UNCERTAINTY AS HELD
set held [constraint_lines {^set_clock_uncertainty -hold .*$}]
if {[llength $held] != 1 || ![regexp {\s([0-9.]+)\s} [lindex $held 0] -> hold_uncertainty]} {
  fail "no single hold uncertainty in $sdc: $held"
}

# WORST PATH TO EACH DATA PIN
# One line for the path, then its data path's driver pins with their arrival.
set channel [open $out w]
puts $channel "corner $corner $role"
puts $channel "constraints $sdc $hold_uncertainty"
set count 0
foreach register $registers {
  set pins D
  set source [chain_source [get_pins $register/SCD]]
  if {$source ne ""} {
    lappend pins SCD
  } else {
    puts $channel "unlinked $register/SCD"
  }
  foreach pin $pins {
    set ends [find_timing_paths -to [get_pins $register/$pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      fail "no $role path to $register/$pin"
    }
    set path_end [lindex $ends 0]
    puts $channel [format "path %s %s %.4f %.4f %.4f" $register/$pin [get_full_name [get_property $path_end startpoint]] \
      [get_property $path_end slack] [sta::time_sta_ui [$path_end data_arrival_time]] \
      [sta::time_sta_ui [$path_end data_required_time]]]
    set points [get_property $path_end points]
    foreach point $points {
      set point_pin [get_property $point pin]
      if {$point eq [lindex $points 0] || $point eq [lindex $points end] || [get_property $point_pin direction] eq "output"} {
        puts $channel [format "point %s %.4f" [get_full_name $point_pin] [get_property $point arrival]]
      }
    }
    incr count
  }
}
puts $channel "end $count"
close $channel
puts "INFO $check: $count $role paths to [llength $registers] registers written to $out"
