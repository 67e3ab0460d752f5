source flow/settings.tcl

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

proc mode_sdc {mode} {
  global flow_sdc shift_sdc
  switch $mode {
    func { return $flow_sdc }
    shift { return $shift_sdc }
  }
  fail "no mode $mode, only func and shift"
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
    read_spef -corner $corner $spef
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

proc scene_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    fail "no timing vertex at [get_full_name $pin]"
  }
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
  }
  return $worst
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
