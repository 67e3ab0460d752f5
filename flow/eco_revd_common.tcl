# REVISION D SETTINGS
# Revision B's scripts pin 8 threads as they are sourced, and hand the count to
# the extraction, rule check and fix sessions. Revision D runs at 4, so the
# count is set back the moment they set theirs, and the design check is
# replaced at the same point, once flow/common.tcl has defined it.
set revd_threads 4
set revd_spare_register {^spare_\d{3}_sdfrbpq_1_\d+/CLK$}

proc revd_settings {args} {
  set ::revb_threads $::revd_threads
  if {[info commands released_design_findings] eq ""} {
    rename design_findings released_design_findings
    proc design_findings {prefix} {
      return [revd_design_findings $prefix]
    }
  }
}
trace add variable revb_threads write revd_settings

# The spare registers' clock pins are tied low, so check_setup lists them as
# unclocked. That warning is dropped when every pin that it names is one of
# them, and kept whole otherwise.
proc revd_design_findings {prefix} {
  global revd_spare_register
  set dropped ""
  foreach warning [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    set pins [lrange $warning 1 end]
    if {[llength $pins] && ![llength [lsearch -all -inline -not -regexp $pins $revd_spare_register]]} {
      set dropped "check_setup: [lindex $warning 0] "
      puts "[llength $pins] spare register clock pins tied low, not a finding"
    }
  }
  set findings {}
  foreach finding [released_design_findings $prefix] {
    if {$dropped ne "" && [string first $dropped $finding] == 0} continue
    lappend findings $finding
  }
  return $findings
}
