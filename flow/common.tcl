source flow/settings.tcl
source flow/parasitics.tcl
source flow/clock_tree.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

proc read_libraries {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {db {corners ""}} {
  global flow_dont_use rc_script flow_corners
  if {$corners eq ""} {
    set corners $flow_corners
  }
  read_db $db
  read_libraries $corners
  source $rc_script
  set_dont_use $flow_dont_use
}

# Extraction as sign-off does it: one nominal extraction, scaled by corner.
proc extract_corners {spef corners} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_corner_parasitics $spef $corners
}

# A name in the SDC that matches nothing only warns in OpenSTA; here it stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(STA-0366|STA-0471|not found|no valid objects).*$} $log unmatched]} {
    fail "$sdc: $unmatched"
  }
}

# What ends a stage: unconstrained endpoints, unclocked registers and loops;
# a macro that is not fixed, rotated, outside the core or overlapping another;
# a supply pin off VDD and VSS, or a grid that does not reach every pin.
proc design_findings {prefix} {
  global allowed_orientations
  set block [ord::get_db_block]
  set findings {}

  # check_setup's own list: missing port delays, unclocked registers,
  # unconstrained endpoints, loops and clock faults.
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend findings "check_setup: [lindex $error 0] [lrange $error 1 5]"
  }
  # An output whose delay was taken away is unconstrained without being listed there.
  foreach port [all_outputs] {
    foreach path_end [find_timing_paths -unconstrained -path_delay max -to $port] {
      if {[$path_end is_unconstrained]} {
        lappend findings "unconstrained output [get_full_name $port]"
      }
    }
  }

  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend findings "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      lappend findings "macro [$inst getName] is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "macro [$inst getName] lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend findings "macro [$inst getName] overlaps $other"
      }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file ${prefix}_grid_$net.rpt} message]} {
      lappend findings "$net: $message"
    }
  }
  return $findings
}

# Stop the stage on a finding, after the report that shows it is written.
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Elapsed time of each step, in the log and in the stage's own step report.
file mkdir $reports
set step_file $reports/${stage}_steps.txt
close [open $step_file w]
set step_start [clock seconds]
proc step {name} {
  global step_start step_file
  set now [clock seconds]
  set line [format "%-24s %5d s" $name [expr {$now - $step_start}]]
  puts "STEP $line"
  set channel [open $step_file a]
  puts $channel $line
  close $channel
  set step_start $now
}
