# Cells whose master or place differs from a dictionary of name -> {master x y}.
proc changed_cells {placed} {
  global block
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    lappend changed $inst
  }
  return $changed
}

# Endpoints under 0, 20 and 60 ps of hold slack at each corner.
proc hold_histogram {} {
  set counts [dict create]
  foreach corner {slow fast} {
    foreach bound {0.000 0.020 0.060} {
      dict set counts $corner $bound 0
    }
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.060] {
      set slack [expr {[$path_end slack] * 1e9}]
      foreach bound {0.000 0.020 0.060} {
        if {$slack < $bound} {
          dict set counts $corner $bound [expr {[dict get $counts $corner $bound] + 1}]
        }
      }
    }
  }
  return $counts
}
