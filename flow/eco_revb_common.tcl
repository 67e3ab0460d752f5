# REVISION B SETTINGS
# The thread count is fixed here, because the router's result depends on it and
# make must rebuild the database that was signed off.
set revb_threads 8
set_thread_count $revb_threads
set revb_results build/flow_revb
set revb_reports $revb_results/reports
file mkdir $revb_reports
set reports $revb_reports
set step_file $reports/${stage}_steps.txt
close [open $step_file w]

# The transition that the extraction rounds repair to, below the SDC's 0.6 ns.
# Kept wires move the slew of an untouched net by at most 6 ps (R23, against
# 258 ps when every net was routed again), so 20 ps covers it and the step from
# the repair's estimate to the routed net.
set revb_max_transition 0.6         ;# ns, as in the SDC
set revb_slew_target 0.58           ;# ns

# No cell of revision A moves further than 8 sites (3.84 um) along its row or
# one row (3.78 um) across. A net then changes by under 8 um of wire, about
# 1.5 fF, which moves no neighbour's slew or hold by more than a few ps. A
# resized cell that does not fit within that keeps its size. A new cell goes
# where there is room within 20 sites and 2 rows of the place that the repair
# chose, since its nets are new and the next extraction reads them. The placer
# takes whole microns and rounds them down to sites and rows.
set revb_displacement {3.84 3.78}       ;# um
set revb_placer_displacement {4 4}      ;# um, 8 sites and 1 row
set revb_new_displacement {10.08 11.34} ;# um, with a site and a row for the snap to the grid
set revb_placer_new_displacement {10 8} ;# um, 20 sites and 2 rows
# The repair puts some buffers on an SRAM or in a full row (36 of 195 in R23).
# They go to the nearest free site, which for one on an SRAM can lie beyond
# the far edge of the SRAM and its halos, up to 130 um away.
set revb_blocked_displacement {130 130} ;# um
set revb_blocked_bound {130.48 133.78}  ;# um, with a site and a row for the snap

# Extraction rounds before the stage gives up.
set revb_max_rounds 6

# Every CORE cell as name -> {master x y}.
proc cell_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# PLACED cells are locked for a round, so that only new and resized cells move.
proc lock_placed_cells {} {
  global block
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $placed
}

proc release_locked_cells {placed} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Cells that the placer could not place, from its log.
proc unplaced_cells {log} {
  global block
  set names {}
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
    if {[$block findInst $name] eq "NULL"} {
      fail "the placer named $name, which is not in the database"
    }
    lappend names $name
  }
  if {![llength $names]} {
    fail "legalization failed without naming a cell"
  }
  return $names
}

# Legalizes only the named cells from the places that the repair chose, the
# others held, and returns those that did not fit.
proc legalize_only {names bound requested} {
  global block
  foreach name $names {
    lassign [dict get $requested $name] master x y
    [$block findInst $name] setLocation $x $y
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $bound}]
  set log [utl::teeStringEnd]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    return {}
  }
  return [unplaced_cells $log]
}

# Legalization within the displacement bounds. The places that the repair
# chose are taken just before, so a new cell is measured from where it was put
# and an old one from where it stood. Returns the largest move in um and the
# cells whose resize was taken back.
proc legalize_within_bound {placed report} {
  global block revb_displacement revb_placer_displacement revb_new_displacement revb_placer_new_displacement \
    revb_blocked_displacement revb_blocked_bound
  set db [ord::get_db]
  set requested [cell_places]
  unlock_resized_cells $placed

  # A resized cell that did not fit goes back to its size and place, and the
  # other new and resized cells start again from the repair's places around it. The new cells
  # that still do not fit are then placed with the wider bound, every other
  # cell held where it is, and those left over with the widest.
  set reverted {}
  set blocked [dict create]
  set late {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement $revb_placer_displacement}]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set late {}
    set resized_failed 0
    foreach name [unplaced_cells $log] {
      set inst [$block findInst $name]
      if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master x y
        $inst swapMaster [$db findMaster $master]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend reverted $name
        incr resized_failed
      } else {
        lappend late $name
      }
    }
    if {!$resized_failed} break
    if {$attempt == 3} {
      fail "resized cells still do not fit after $attempt legalizations"
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $requested $name] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $requested $name] master x y
        $inst setLocation $x $y
      }
    }
  }
  if {[llength $late]} {
    puts "[llength $reverted] resized cells keep their size, [llength $late] new cells placed with the wider bound"
    set late [legalize_only $late $revb_placer_new_displacement $requested]
  }
  if {[llength $late]} {
    foreach name $late {
      dict set blocked $name 1
    }
    puts "[llength $late] new cells placed with the widest bound"
    set late [legalize_only $late $revb_blocked_displacement $requested]
    if {[llength $late]} {
      fail "[llength $late] new cells do not fit within $revb_blocked_displacement um: [join [lrange $late 0 9] {, }]"
    }
  }
  check_placement

  set dbu [$block getDbUnitsPerMicron]
  set largest 0.0
  set largest_cell ""
  set too_far {}
  set channel [open $report w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {![dict exists $requested $name]} continue
    lassign [dict get $requested $name] master x y
    lassign [$inst getLocation] new_x new_y
    set dx [expr {abs($new_x - $x) / double($dbu)}]
    set dy [expr {abs($new_y - $y) / double($dbu)}]
    if {$dx == 0 && $dy == 0} continue
    puts $channel [format "%-60s %8.2f %8.2f" $name $dx $dy]
    if {$dx + $dy > $largest} {
      set largest [expr {$dx + $dy}]
      set largest_cell $name
    }
    if {[dict exists $placed $name]} {
      lassign $revb_displacement bound_x bound_y
    } elseif {[dict exists $blocked $name]} {
      lassign $revb_blocked_bound bound_x bound_y
    } else {
      lassign $revb_new_displacement bound_x bound_y
    }
    if {$dx > $bound_x + 1e-6 || $dy > $bound_y + 1e-6} {
      lappend too_far "$name ($dx um, $dy um)"
    }
  }
  close $channel
  if {[llength $too_far]} {
    fail "[llength $too_far] cells moved beyond the bound: [join [lrange $too_far 0 9] {, }]"
  }
  puts [format "largest displacement %.2f um (%s)" $largest $largest_cell]
  return [list $largest $largest_cell $reverted]
}

# KEPT WIRES
# Only the nets of new, resized or moved cells are routed again. Every other
# net keeps its wire, and its guides are taken off for the detailed route,
# because the router routes every net that has guides and would route the kept
# nets a second time over their wires (R16). Without guides it leaves them,
# except where it has to clear a marker. The guides are put back afterwards, so
# that a later round can route any net again.
proc route_touched_nets {placed round} {
  global block revb_reports diode_cell filler_cells
  set overflow [global_route_overflow $revb_reports/eco_revb_congestion_$round.rpt -end_incremental]
  if {$overflow > 0} {
    fail "global route overflow $overflow, congestion in $revb_reports/eco_revb_congestion_$round.rpt"
  }
  step global_route_$round

  set touched [dict create]
  foreach inst [changed_cells $placed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set held $net $guides
    $net clearGuides
  }
  puts "round $round: [dict size $touched] nets routed again, [dict size $held] wires kept"

  filler_placement $filler_cells
  global_connect
  lassign [detailed_route_with_antennas $revb_reports/eco_revb_drc_$round.rpt $revb_reports/eco_revb_antennas_$round.txt] \
    markers antenna_nets

  dict for {net guides} $held {
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $to_term
    }
  }
  release_locked_cells $placed
  check_placement
  return [list [dict size $touched] $markers $antenna_nets]
}

# Pins over a transition at any corner, as {pin slew} from the violator report.
proc pins_over {limit report} {
  global revb_max_transition
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $revb_max_transition [current_design]
  set pins [dict create]
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      if {![dict exists $pins $name] || [dict get $pins $name] < $slew} {
        dict set pins $name $slew
      }
    }
  }
  close $channel
  return $pins
}

# RESULTS
proc write_revb_results {name} {
  global revb_results
  write_db $revb_results/$name.odb
  write_db $revb_results/final.odb
  write_def $revb_results/final.def
  write_verilog $revb_results/final.v
  step write
}

# Timing of the extracted result and the stage's summary. The first lines are
# the stage's own, the rest are common. Findings stop the stage.
proc revb_summary {name start_cells lines} {
  global revb_results revb_reports repair_corners clock_pin_slew_typ
  extract_corners $revb_results/final.spef $repair_corners
  set timing $revb_reports/${name}_timing.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $timing
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  set hold_counts [hold_histogram]
  set findings [design_findings $revb_reports/$name]
  lassign [register_clock_slew typ $clock_pin_slew_typ] typ_slew typ_slew_pin typ_slew_over
  if {$typ_slew_over} {
    lappend findings "$typ_slew_over register clock pins over $clock_pin_slew_typ ns at the typical corner, worst $typ_slew_pin"
  }
  step checks

  set added 0
  set resized 0
  set moved 0
  foreach inst [changed_cells $start_cells] {
    set cell [$inst getName]
    if {![dict exists $start_cells $cell]} {
      incr added
    } elseif {[lindex [dict get $start_cells $cell] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr moved
    }
  }
  set summary [open $revb_reports/$name.txt w]
  foreach line $lines {
    puts $summary $line
  }
  puts $summary [format "cells_added         %d" $added]
  puts $summary [format "cells_resized       %d" $resized]
  puts $summary [format "cells_moved         %d" $moved]
  puts $summary [format "start_cells         %d" [dict size $start_cells]]
  puts $summary [format "changed_share_pct   %.2f" [expr {100.0 * ($added + $resized + $moved) / [dict size $start_cells]}]]
  foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ns   %.3f" $corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ns    %.3f" $corner [sta::worst_slack -min -scene $corner]]
  }
  dict for {corner counts} $hold_counts {
    dict for {bound count} $counts {
      puts $summary [format "hold_endpoints_%s_under_%s_ns %d" $corner $bound $count]
    }
  }
  puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
  puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
  puts $summary [format "clock_pin_slew_typ_ns %.3f (%s)" $typ_slew $typ_slew_pin]
  foreach finding $findings {
    puts $summary "FINDING $finding"
  }
  close $summary
  puts [exec cat $revb_reports/$name.txt]
  if {[llength $findings]} {
    fail "[llength $findings] findings, listed in $revb_reports/$name.txt"
  }
}
