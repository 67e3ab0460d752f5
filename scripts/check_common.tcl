source flow/settings.tcl
source flow/parasitics.tcl
source flow/clock_tree.tcl

proc fail {message} {
  global check
  puts "FAIL $check: $message"
  exit 1
}

# An input named by an environment variable. Without a default it must be set.
proc input {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Revision B's constraints add its hold uncertainty and transition limit.
proc mode_sdc {mode} {
  global flow_sdc shift_sdc
  if {$mode ni {func shift}} {
    fail "no mode $mode, only func and shift"
  }
  if {[input CHECK_REVISION a] eq "b"} {
    return constraints/ssm_revb_$mode.sdc
  }
  return [dict get [list func $flow_sdc shift $shift_sdc] $mode]
}

proc load_layout {db} {
  global corner_libs rc_script
  if {![file isfile $db]} {
    fail "no database $db"
  }
  set_thread_count [input CHECK_THREADS 3]
  read_db $db
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  source $rc_script
}

# A name in the SDC that matches nothing only warns in OpenSTA; here it ends the check.
proc read_constraints {sdc} {
  if {![file isfile $sdc]} {
    fail "no constraints $sdc"
  }
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(STA-0366|STA-0471|not found|no valid objects).*$} $log unmatched]} {
    fail "$sdc: $unmatched"
  }
}

# With no SPEF named, placement estimates stand in, which is for development only.
proc read_parasitics {spef} {
  global corner_libs
  if {$spef eq ""} {
    estimate_parasitics -placement
    return "placement estimate"
  }
  if {![file isfile $spef]} {
    fail "no SPEF $spef"
  }
  foreach corner [dict keys $corner_libs] {
    utl::teeStringBegin
    read_spef -corner $corner [corner_spef $spef $corner]
    set log [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $log complaint]} {
      fail "$spef: $complaint"
    }
  }
  return $spef
}

# Constraints as OpenSTA holds them, after every source and override.
proc constraint_lines {pattern} {
  set file [file tempfile path .sdc]
  close $file
  write_sdc -no_timestamp $path
  set channel [open $path]
  set lines [regexp -all -inline -line $pattern [read $channel]]
  close $channel
  file delete $path
  return $lines
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Each chain is followed from its scan input through buffers to the next scan
# data pin, and so on to its scan output.
proc next_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lappend found {*}[next_links [$output getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
