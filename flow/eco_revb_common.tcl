# REVISION B SETTINGS
# The thread count is fixed here, because the router's result depends on it and
# make must rebuild the database that was signed off.
set revb_threads 8
set_thread_count $revb_threads
set revb_results build/flow_revb
set revb_reports $revb_results/reports
file mkdir $revb_reports $revb_results/logs
set reports $revb_reports
set step_file $reports/${stage}_steps.txt
close [open $step_file w]

# The transition that the extraction rounds repair to, below the SDC's 0.6 ns.
# With every net routed again, untouched nets rose by up to 258 ps (R20 to
# R21), which no margin within the 3% goal absorbs. With kept wires only the
# router's work beside the changed nets moves them, and the rounds go on
# until no pin is over the target.
set revb_max_transition 0.6         ;# ns, as in the SDC
set revb_slew_target 0.58           ;# ns

# No cell of revision A moves further than 8 sites (3.84 um) along its row or
# one row (3.78 um) across. A net then changes by under 8 um of wire, about
# 1.5 fF, which moves no neighbour's slew or hold by more than a few ps. A
# resized cell that does not fit within that keeps its size. The placer takes
# whole microns and rounds them down to sites and rows.
set revb_displacement {3.84 3.78}       ;# um
set revb_placer_displacement {4 4}      ;# um, 8 sites and 1 row

# A new cell's nets are new, and the next extraction reads them, so it goes
# where there is room: within the same bound if it can, then within 20 sites
# and 2 rows. The repair puts some buffers on an SRAM or in a full row (36 of
# 195 in R23), and those go to the nearest free site, which can lie beyond the
# far edge of the SRAM and its halos, up to 130 um from where they were put.
set revb_placer_new_displacement {10 8} ;# um, 20 sites and 2 rows
set revb_blocked_displacement {130 130} ;# um
set revb_blocked_bound {130.48 133.78}  ;# um, with a site and a row for the snap

# Extraction rounds before the stage gives up, the router's iterations in each
# detailed route, and the fix sessions after a route.
set revb_max_rounds 6
set revb_route_iterations 5
set revb_fixes 3

# Extraction in a session of its own. The extractor puts every wire of the
# database in its own order, which the router then reads wrongly (409,714
# markers on kept wires in R23), so this session's wires are never extracted.
proc extract_apart {name corners} {
  global revb_results revb_threads
  set copy $revb_results/$name.odb
  set spef $revb_results/$name.spef
  write_db $copy
  if {[catch {exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef THREADS=$revb_threads \
      openroad -no_init -exit flow/eco_revb_extract.tcl > $revb_results/logs/extract_$name.log 2>@1} message]} {
    fail "extraction of $name failed, log in $revb_results/logs/extract_$name.log"
  }
  file delete $copy
  read_corner_parasitics $spef $corners
}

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
# and an old one from where it stood. Returns the largest moves and the cells
# whose resize was taken back.
proc legalize_within_bound {placed report} {
  global block revb_displacement revb_placer_displacement revb_placer_new_displacement \
    revb_blocked_displacement revb_blocked_bound
  set db [ord::get_db]
  set requested [cell_places]
  unlock_resized_cells $placed

  # A resized cell that did not fit goes back to its size and place, and the
  # other new and resized cells start again from the repair's places around it. The new cells
  # that still do not fit are then placed with the wider bound, every other
  # cell held where it is, and those left over with the widest.
  set reverted {}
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
    puts "[llength $late] new cells placed with the widest bound"
    set late [legalize_only $late $revb_blocked_displacement $requested]
    if {[llength $late]} {
      fail "[llength $late] new cells do not fit within $revb_blocked_displacement um: [join [lrange $late 0 9] {, }]"
    }
  }
  check_placement

  set dbu [$block getDbUnitsPerMicron]
  set largest [dict create old {0.0 {}} new {0.0 {}}]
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
    set kind [expr {[dict exists $placed $name] ? "old" : "new"}]
    puts $channel [format "%-60s %s %8.2f %8.2f" $name $kind $dx $dy]
    if {$dx + $dy > [lindex [dict get $largest $kind] 0]} {
      dict set largest $kind [list [expr {$dx + $dy}] $name]
    }
    if {$kind eq "old"} {
      lassign $revb_displacement bound_x bound_y
    } else {
      lassign $revb_blocked_bound bound_x bound_y
    }
    if {$dx > $bound_x + 1e-6 || $dy > $bound_y + 1e-6} {
      lappend too_far "$name ($dx um, $dy um)"
    }
  }
  close $channel
  if {[llength $too_far]} {
    fail "[llength $too_far] cells moved beyond the bound: [join [lrange $too_far 0 9] {, }]"
  }
  lassign [dict get $largest old] old old_cell
  lassign [dict get $largest new] new new_cell
  set moves [format "largest move %.2f um of a revision A cell (%s), %.2f um of a new cell (%s)" $old $old_cell $new $new_cell]
  puts $moves
  return [list $moves $reverted]
}

# The NETS section of a DEF of the block, written for the purpose.
proc def_nets {def_file} {
  write_def $def_file
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  file delete $def_file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    fail "$def_file has no NETS section"
  }
  return [string range $text $start $end]
}

# A wire as a list of operations. The values of RECT patches come from the
# net's DEF entry, since the decoder does not return them to Tcl.
proc wire_ops {wire name rects} {
  set decoder [odb::dbWireDecoder]
  set ops {}
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend ops [list via [$decoder getVia] [$decoder getJunctionId]] }
      7 { lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
      8 {
        set rects [lassign $rects match x0 y0 x1 y1]
        if {$match eq ""} {
          fail "net $name: more RECT patches in the database than in the DEF"
        }
        lappend ops [list rect $x0 $y0 $x1 $y1]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      default { fail "net $name: wire opcode $op not handled" }
    }
  }
  if {[llength $rects]} {
    fail "net $name: fewer RECT patches in the database than in the DEF"
  }
  return $ops
}

# Writes the operations into the wire. Junction numbers count the new
# encoding's points and vias.
proc encode_ops {wire ops name} {
  set encoder [odb::dbWireEncoder]
  set renumber [dict create]
  $encoder begin $wire
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set rule ""
    if {[lindex $ops [expr {$index + 1}] 0] eq "rule"} {
      set rule [lindex $ops [expr {$index + 1}] 1]
    }
    switch [lindex $op 0] {
      path {
        if {$rule ne ""} {
          $encoder newPath [lindex $op 1] [lindex $op 2] $rule
        } else {
          $encoder newPath [lindex $op 1] [lindex $op 2]
        }
      }
      junction {
        if {![dict exists $renumber [lindex $op 1]]} {
          fail "net $name: junction [lindex $op 1] before its point"
        }
        if {$rule ne ""} {
          $encoder newPath [dict get $renumber [lindex $op 1]] [lindex $op 2] $rule
        } else {
          $encoder newPath [dict get $renumber [lindex $op 1]] [lindex $op 2]
        }
      }
      point { dict set renumber [lindex $op 3] [$encoder addPoint [lindex $op 1] [lindex $op 2]] }
      point_ext { dict set renumber [lindex $op 4] [$encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]] }
      via { dict set renumber [lindex $op 2] [$encoder addVia [lindex $op 1]] }
      tech_via { dict set renumber [lindex $op 2] [$encoder addTechVia [lindex $op 1]] }
      rect { $encoder addRect {*}[lrange $op 1 4] }
      iterm { $encoder addITerm [lindex $op 1] }
      bterm { $encoder addBTerm [lindex $op 1] }
      rule {}
    }
  }
  $encoder end
}

# RECT patches of the named nets, or of every net with a zero extension, from
# a DEF's NETS section.
proc def_rects {nets_text names} {
  set rects [dict create]
  foreach entry [split $nets_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    if {$names eq ""} {
      if {![regexp {\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)} $entry]} continue
    } elseif {![dict exists $names $name]} {
      continue
    }
    dict set rects $name [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry]
  }
  return $rects
}

# Paths that start or end on a pin edge with a zero extension, which the router
# cannot read back (DRT-1010, R19). Each such point is moved half a wire width
# along its segment, and the extension taken off, which draws the same metal.
# It runs on the router's own wires, on loading and after each route, before
# an incremental global route has written into them.
proc strip_zero_extensions {def_file} {
  global block
  set rects [def_rects [def_nets $def_file] ""]
  dict for {name found} $rects {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "net $name of the DEF not in the database"
    }
    set wire [$net getWire]
    set ops [wire_ops $wire $name $found]

    # The zero extension becomes an ordinary end, half a width inside.
    set junctions {}
    foreach op $ops {
      if {[lindex $op 0] eq "junction"} {
        lappend junctions [lindex $op 1]
      }
    }
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
      set op [lindex $ops $index]
      if {[lindex $op 0] ne "point_ext" || [lindex $op 3] != 0} continue
      lassign $op kind x y ext id
      if {$id in $junctions} {
        fail "net $name: a path starts at the zero extension at ($x, $y)"
      }
      # The other end of its segment, past any pin connections.
      set other ""
      foreach step {1 -1} {
        for {set near [expr {$index + $step}]} {$near >= 0 && $near < $count} {incr near $step} {
          set kind [lindex $ops $near 0]
          if {$kind in {point point_ext}} {
            set other [lrange [lindex $ops $near] 1 2]
          }
          if {$kind ni {iterm bterm rule}} break
        }
        if {$other ne ""} break
      }
      if {$other eq ""} {
        fail "net $name: the zero extension at ($x, $y) is not on a segment: [lrange $ops [expr {$index - 2}] [expr {$index + 2}]]"
      }
      lassign $other other_x other_y
      set layer ""
      for {set back $index} {$back >= 0} {incr back -1} {
        if {[lindex $ops $back 0] eq "path"} {
          set layer [lindex $ops $back 1]
          break
        }
      }
      if {$layer eq ""} {
        fail "net $name: no layer for the zero extension at ($x, $y)"
      }
      # A segment no longer than half a width (an SRAM output in R30) moves its
      # end to one unit short of the other end, and the end's extension then
      # draws a little more metal onto the pin, never less.
      set half [expr {[$layer getWidth] / 2}]
      set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
      set move [expr {min($half, $length - 1)}]
      if {$move < 1} {
        fail "net $name: the segment at ($x, $y) is too short to move its end"
      }
      set x [expr {$x + $move * (($other_x > $x) - ($other_x < $x))}]
      set y [expr {$y + $move * (($other_y > $y) - ($other_y < $y))}]
      lset ops $index [list point $x $y $id]
    }
    encode_ops $wire $ops $name
  }
  return [dict size $rects]
}

# KEPT WIRES
# Only the named nets are routed again, and every other net keeps its wire.
# The kept nets lose their guides for the route, because the router routes
# every net that has guides and would route them a second time over their
# wires (R16). The guides are put back afterwards, so that a later round can
# route any net again.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  return $guides
}

# The named nets lose their wires, and the other routed signal nets are returned.
proc drop_named_wires {names} {
  global block
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $names [$net getName]]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire ne "NULL"} {
      lappend kept $net
    }
  }
  return $kept
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsConnectedToTerm $to_term
  }
}

# FIXES
# A rule violation that the route leaves is routed again in a session of its
# own, as the first route there, with every other net held as special wiring,
# with its shapes as special wires, which the router takes as fixed. Held nets
# lose their guides and their pins' access points for the route, and their
# pins are marked special, or the router fails writing access points for them.
# Their wires are detached meanwhile and attached again unchanged. A first
# route of the whole round among held wires left 204 markers (R25), so only
# the fixes hold.
proc hold_nets {names def_file} {
  global block
  set tech [[ord::get_db] getTech]

  # RECT patches, which the path iterator does not return
  set patches [dict create]
  foreach entry [split [def_nets $def_file] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [dict exists $names $name]} continue
    foreach {match layer x y dx0 dy0 dx1 dy1} [regexp -all -inline {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
      dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set held {}
  foreach net [drop_named_wires $names] {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set point [$shape cget -point]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }

    set guides [net_guides $net]
    $net clearGuides
    odb::dbWire_detach $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $wire $swire $guides]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    odb::dbWire_attach $wire $net
    restore_guides $net $guides
  }
}

# The named nets' wires, taken from another database of the same block.
proc import_wires {db_file def_file names} {
  global block
  set tech [[ord::get_db] getTech]
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set rects [def_rects $text $names]
  set source [odb::dbDatabase_create]
  odb::read_db $source $db_file
  set source_block [[$source getChip] getBlock]
  dict for {name -} $names {
    set from [$source_block findNet $name]
    set net [$block findNet $name]
    if {$from eq "NULL" || $net eq "NULL"} {
      fail "net $name missing from one of the databases"
    }
    set ops {}
    foreach op [wire_ops [$from getWire] $name [dict get $rects $name]] {
      switch [lindex $op 0] {
        path { lset op 1 [$tech findLayer [[lindex $op 1] getName]] }
        tech_via { lset op 1 [$tech findVia [[lindex $op 1] getName]] }
        via { lset op 1 [$block findVia [[lindex $op 1] getName]] }
        iterm {
          set iterm [lindex $op 1]
          lset op 1 [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        }
        bterm { lset op 1 [$block findBTerm [[lindex $op 1] getName]] }
        rule { fail "net $name: a wire with a non-default rule is not imported" }
      }
      if {[lindex $op 0] in {path tech_via via iterm bterm} && [lindex $op 1] eq "NULL"} {
        fail "net $name: [lindex $op 0] of the imported wire not in the database"
      }
      lappend ops $op
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    encode_ops [odb::dbWire_create $net] $ops $name
  }
  odb::dbDatabase_destroy $source
}

# Routes the named nets again in a fix session and takes their new wires.
proc fix_apart {names tag} {
  global revb_results revb_threads
  set copy $revb_results/fix_${tag}_in.odb
  set routed $revb_results/fix_$tag.odb
  set def_file $revb_results/fix_$tag.def
  set names_file $revb_results/fix_$tag.txt
  write_db $copy
  set channel [open $names_file w]
  puts $channel [join [dict keys $names] "\n"]
  close $channel
  if {[catch {exec env FIX_DB=$copy FIX_OUT=$routed FIX_DEF=$def_file FIX_NAMES=$names_file FIX_TAG=$tag \
      THREADS=$revb_threads openroad -no_init -exit flow/eco_revb_fix.tcl > $revb_results/logs/fix_$tag.log 2>@1} message]} {
    fail "fix $tag failed, log in $revb_results/logs/fix_$tag.log"
  }
  import_wires $routed $def_file $names
  file delete $copy $routed $def_file
}

proc route_nets {names tag} {
  global revb_reports revb_results revb_route_iterations
  set unguided [dict create]
  foreach net [drop_named_wires $names] {
    dict set unguided $net [net_guides $net]
    $net clearGuides
  }
  puts "$tag: [dict size $names] nets routed again, [dict size $unguided] wires kept"

  # Markers after the first route of a session are the router's own view
  # only, and the block's rule check decides.
  set result [detailed_route_with_antennas $revb_reports/eco_revb_drc_$tag.rpt $revb_reports/eco_revb_antennas_$tag.txt \
    -droute_end_iter $revb_route_iterations]
  dict for {net guides} $unguided {
    restore_guides $net $guides
  }
  puts "$tag: zero extensions taken off [strip_zero_extensions $revb_results/wires_$tag.def] nets"
  return $result
}

# The router's rule check of the whole block, in a session of its own. A second
# detailed route in one session reports markers from the router's own copy of
# the design, which no longer matches the database: R24's database, left with
# 9 markers by such routes, has none in this check, and a planted short and a
# planted spacing error are found.
proc check_apart {name} {
  global revb_results revb_reports revb_threads
  set copy $revb_results/rules_$name.odb
  set report $revb_reports/eco_revb_rules_$name.rpt
  file delete $report
  write_db $copy
  if {[catch {exec env CHECK_DB=$copy CHECK_REPORT=$report THREADS=$revb_threads \
      openroad -no_init -exit flow/eco_revb_check.tcl > $revb_results/logs/rules_$name.log 2>@1} message]} {
    fail "rule check of $name failed, log in $revb_results/logs/rules_$name.log"
  }
  file delete $copy
  if {![file exists $report]} {
    fail "rule check of $name wrote no report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Kept nets whose wires pass over a changed cell, on Metal1 or Metal2 or by a
# Via1 or Via2, as a dict of names. The new cell's pins may need that track,
# and in a round's first route the router reroutes only the nets with guides,
# so it would short them (424 markers on Metal2 in R24). The wires are read
# from a DEF of the block.
proc nets_over_cells {cells def_file} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(0.3 * $dbu)}]
  set bucket [expr {20 * $dbu}]
  set grid [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend grid $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }

  set found [dict create]
  foreach entry [split [def_nets $def_file] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW) (Metal[12]) ((?:\( [-0-9*]+ [-0-9*]+ (?:-?\d+ )?\) ?)+)(?:Via[12]\S*)?} $entry] {
      set x ""
      set y ""
      set boxes {}
      foreach {point px py} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)} $points] {
        set last_x $x
        set last_y $y
        if {$px ne "*"} {set x $px}
        if {$py ne "*"} {set y $py}
        if {$last_x eq ""} {
          lappend boxes [list $x $y $x $y]
        } else {
          lappend boxes [list [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
        }
      }
      foreach shape $boxes {
        lassign $shape sx0 sy0 sx1 sy1
        for {set bx [expr {$sx0 / $bucket}]} {$bx <= $sx1 / $bucket} {incr bx} {
          for {set by [expr {$sy0 / $bucket}]} {$by <= $sy1 / $bucket} {incr by} {
            if {![dict exists $grid $bx,$by]} continue
            foreach cell [dict get $grid $bx,$by] {
              lassign $cell x0 y0 x1 y1
              if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
                dict set found $name 1
              }
            }
          }
        }
      }
    }
  }
  return $found
}

# The nets of each violation that the check finds are routed again in a fix
# session, at most three times. Clock nets stay as they are, and the other net
# of each violation moves. Returns the violations left and the nets routed.
proc fix_violations {round violations} {
  global revb_reports revb_fixes
  set fixed 0
  set clock_nets [dict create]
  foreach net [clock_tree_nets] {
    dict set clock_nets [$net getName] 1
  }
  set tag $round
  for {set fix 1} {$violations > 0 && $fix <= $revb_fixes} {incr fix} {
    set names [dict create]
    set channel [open $revb_reports/eco_revb_rules_$tag.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {![dict exists $clock_nets $name]} {
        dict set names $name 1
      }
    }
    close $channel
    if {![dict size $names]} {
      fail "round $round: the rule violations in $revb_reports/eco_revb_rules_$tag.rpt are on clock nets only"
    }
    set tag ${round}_fix$fix
    fix_apart $names $tag
    incr fixed [dict size $names]
    set violations [check_apart $tag]
  }
  return [list $violations $fixed]
}

# The nets of new, resized or moved cells are routed, with the kept nets over
# those cells, and the block is then checked in a session of its own.
proc route_touched_nets {placed round} {
  global block revb_reports revb_results filler_cells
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
  set over [nets_over_cells [changed_cells $placed] $revb_results/wires_over_$round.def]
  set kept_over 0
  dict for {name -} $over {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr kept_over
    }
  }
  puts "round $round: $kept_over kept nets over changed cells routed again"
  filler_placement $filler_cells
  global_connect
  lassign [route_nets $touched $round] markers antenna_nets
  set routed [dict size $touched]
  release_locked_cells $placed
  check_placement
  set violations [check_apart $round]

  lassign [fix_violations $round $violations] violations fixed
  incr routed $fixed
  return [list $routed $markers $violations $antenna_nets]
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
