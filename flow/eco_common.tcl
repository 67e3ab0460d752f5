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

# A cell that was resized while locked may now overlap its neighbour, so it is
# freed for the legalization that follows. Its neighbours stay where they are.
proc unlock_resized_cells {placed} {
  foreach inst [changed_cells $placed] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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

# Guides come new only for the nets that the repair touched, from the global
# route that was opened incrementally before it, and every signal net is then
# routed again along its guides. No wire is kept: the router cannot read back
# its own off-grid jogs at SRAM pins and ports (DRT-1010), and where wires were
# kept it routed those nets again over them (R16). The untouched nets keep the
# first route's guides, so their routes and timing change little.
proc route_along_guides {congestion_report} {
  global block diode_cell antenna_iterations antenna_ratio_margin filler_cells
  set overflow [global_route_overflow $congestion_report -end_incremental]
  if {$overflow > 0} {
    fail "global route overflow $overflow, congestion in $congestion_report"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  filler_placement $filler_cells
  global_connect
}
