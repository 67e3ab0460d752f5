set stage eco_revd
source flow/eco_revd_common.tcl
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
source flow/eco_revb_common.tcl
load_stage $::env(REVD_START_DB) $repair_corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $revb_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start_cells [cell_places]
set channel [open $revb_results/start_cells.txt w]
puts $channel $start_cells
close $channel
step constraints

# SPARE GRID
# The group's cells, its tie cells and every group's place, from make spare-grid.
set spare_cells {}
set spare_ties [dict create]
set groups {}
set channel [open $::env(REVD_GRID)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[regexp {^(pitch|reach) [0-9.]+$} $line]} {
  } elseif {[regexp {^cell (\S+) (\d+)$} $line -> master count]} {
    lappend spare_cells $master $count
  } elseif {[regexp {^tie (\S+) (\d+) (\d+)$} $line -> master count loads]} {
    dict set spare_ties $master [list $count $loads]
  } elseif {[regexp {^group (\d{3}) ([0-9.]+) ([0-9.]+)$} $line -> number x y]} {
    lappend groups [list $number $x $y]
  } else {
    fail "unparsed line in $::env(REVD_GRID): $line"
  }
}
close $channel
if {![llength $groups] || ![llength $spare_cells]} {
  fail "$::env(REVD_GRID) holds no group or no cell"
}

# TIES
# The register's reset and seven other inputs share the tie-high cell. The
# register's clock, data, scan data and scan enable are tied low, so it adds
# no clock load and lies in no chain.
set max_fanout 8
set tied_high {sg13g2_nand2_1 {A B} sg13g2_and2_1 {A B} sg13g2_mux2_1 S sg13g2_sdfrbpq_1 RESET_B}
set tie_kinds {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set high_inputs 0
set low_inputs 0
foreach {master count} $spare_cells {
  if {[$db findMaster $master] eq "NULL"} {
    fail "no master $master"
  }
  set high [expr {[dict exists $tied_high $master] ? [dict get $tied_high $master] : {}}]
  foreach pin [input_pins [$db findMaster $master]] {
    if {$pin in $high} {
      incr high_inputs $count
    } else {
      incr low_inputs $count
    }
  }
}
foreach {kind master pin} $tie_kinds {
  set inputs [expr {$kind eq "high" ? $high_inputs : $low_inputs}]
  set count [expr {($inputs + $max_fanout - 1) / $max_fanout}]
  if {![dict exists $spare_ties $master] || [dict get $spare_ties $master] ne [list $count $inputs]} {
    fail "$inputs inputs tied $kind need $count $master cells, the grid file has\
      [expr {[dict exists $spare_ties $master] ? [dict get $spare_ties $master] : "none"}]"
  }
}

# FILL AROUND THE GROUPS
# Fill is taken out of a square around each grid point and nowhere else. The
# rest of the fill stays locked with revision C's cells, so a group can only
# take the freed sites. A square is widened for a group whose register (35
# sites) finds no gap in it.
set half_sides {40 60 80}           ;# um, half the side of a square, first and wider
set group_points [dict create]
foreach group $groups {
  lassign $group number x y
  dict set group_points $number [list $x $y]
}
set squares [dict create]

proc square_of {box {numbers ""}} {
  global squares
  if {$numbers eq ""} {
    set numbers [dict keys $squares]
  }
  foreach number $numbers {
    lassign [dict get $squares $number] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return $number
    }
  }
  return ""
}

proc take_fill {numbers half} {
  global block dbu squares group_points
  foreach number $numbers {
    lassign [dict get $group_points $number] x y
    dict set squares $number [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [square_of [$inst getBBox] $numbers] ne ""} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

set removed [take_fill [dict keys $group_points] [lindex $half_sides 0]]
set placed [lock_placed_cells]
global_route -start_incremental
step fill

# GROUPS
# spare_<group>_<cell>_<n>, with the tie nets spare_<group>_high_<n> and
# spare_<group>_low_<n>. Every cell of a group starts on its grid point.
set spares {}
set tie_nets [dict create]
proc spare_cell {master name x y} {
  global block db dbu spares
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    fail "the name $name is taken"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cell $name ($master) not created"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend spares $inst
  return $inst
}

foreach group $groups {
  lassign $group number x y
  set pins {high {} low {}}
  foreach {master count} $spare_cells {
    set high [expr {[dict exists $tied_high $master] ? [dict get $tied_high $master] : {}}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_cell $master spare_${number}_[string range $master 7 end]_$index $x $y]
      foreach pin [input_pins [$inst getMaster]] {
        dict lappend pins [expr {$pin in $high ? "high" : "low"}] [$inst findITerm $pin]
      }
    }
  }
  foreach {kind master pin} $tie_kinds {
    set loads [dict get $pins $kind]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      set index [expr {$first / $max_fanout}]
      set tie [spare_cell $master spare_${number}_[string range $master 7 end]_$index $x $y]
      set name spare_${number}_${kind}_$index
      if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        fail "the name $name is taken"
      }
      set net [odb::dbNet_create $block $name]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $max_fanout - 1}]] {
        $iterm connect $net
      }
      dict set tie_nets $name 1
    }
  }
}
puts "[llength $groups] groups, [llength $spares] cells, [dict size $tie_nets] tie nets, $removed fill cells taken out"
step netlist

# PLACEMENT
# No other wire may move, so a spare goes only where the kept wires leave its
# pins reachable: the legalizer's nearest free site put 442 of 2,640 inputs
# under kept Metal2, and the tie route left 1,171 shorts with it. Each spare
# takes the free site nearest its grid point where no kept Metal1 or Via1
# lies on the cell and each input (and a tie's output) has a Metal2 track
# over it that no pin of another net takes. The track must be clear of kept
# Metal2 and vias for a via's pad and its spacing over the whole row, with
# room for a Via2 to Metal3 within the row, because a check at the pin alone
# still left 60 shorts, at pins beside kept vias and at the register's D and
# SCD, which share a track. Cells go largest first, and a group whose cell
# finds no such site has its square widened. In the widest square, a cell
# that still finds none may do without the Via2, and then with room for a
# plain wire only (half a 0.2 um wire and its spacing, 309 dbu), and last
# with tracks shared.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set track_pitch [expr {round($track_pitch_x * $dbu)}]
set access_halfwidth 354            ;# dbu, half a via's 0.29 um pad and its spacing, less one
set access_margin 210               ;# dbu, Metal2 spacing beyond the row
set escape_height 314               ;# dbu, half a Via2's Metal3 pad across and its spacing, less one
set bucket [expr {10 * $dbu}]

# Kept wires near the groups, by layer class and 10 um bucket
set near [dict create]
dict for {number point} $group_points {
  lassign $point x y
  set reach [expr {[lindex $half_sides end] + 10}]
  for {set bx [expr {int(($x - $reach) * $dbu) / $bucket}]} {$bx <= int(($x + $reach) * $dbu) / $bucket} {incr bx} {
    for {set by [expr {int(($y - $reach) * $dbu) / $bucket}]} {$by <= int(($y + $reach) * $dbu) / $bucket} {incr by} {
      dict set near $bx,$by 1
    }
  }
}
set kept_shapes [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set box [$path_shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set layer [[$via getBottomLayer] getName]
        set classes [dict get {Metal1 {m1 m2} Metal2 {m2 m3} Metal3 m3 Metal4 {} Metal5 {} TopMetal1 {}} $layer]
      } else {
        set layer [[$box getTechLayer] getName]
        set classes [dict get {Metal1 m1 Metal2 m2 Metal3 m3 Metal4 {} Metal5 {} TopMetal1 {} TopMetal2 {}} $layer]
      }
      if {$classes eq ""} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          if {![dict exists $near $bx,$by]} continue
          foreach class $classes {
            dict lappend kept_shapes $class,$bx,$by $rect
          }
        }
      }
    }
  }
}

proc kept_overlap {class x0 y0 x1 y1} {
  global kept_shapes bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $kept_shapes $class,$bx,$by]} continue
      foreach rect [dict get $kept_shapes $class,$bx,$by] {
        lassign $rect sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Pins to reach, as {x0 y0 x1 y1} from the cell's corner in each orientation
set pin_boxes [dict create]
foreach master [lsort -unique [lmap inst $spares {[$inst getMaster] getName}]] {
  set found [$db findMaster $master]
  set height [$found getHeight]
  set boxes {}
  foreach mterm [$found getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] ne "INPUT" && ![string match sg13g2_tie* $master]} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal1"} continue
        lappend boxes [list [$mterm getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  dict set pin_boxes $master R0 $boxes
  dict set pin_boxes $master MX [lmap box $boxes {
    lassign $box pin x0 y0 x1 y1
    list $pin $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]
  }]
}

proc open_track {track y net} {
  global access_halfwidth escape_required claimed track_state
  if {$::distinct_required && [dict exists $claimed $track,$y] && [dict get $claimed $track,$y] ne $net} {
    return 0
  }
  set key $track,$y,$access_halfwidth,$escape_required
  if {![dict exists $track_state $key]} {
    dict set track_state $key [track_clear $track $y]
  }
  return [dict get $track_state $key]
}

proc track_clear {track y} {
  global access_halfwidth access_margin escape_height row_height track_pitch_y dbu
  if {[kept_overlap m2 [expr {$track - $access_halfwidth}] [expr {$y - $access_margin}] \
      [expr {$track + $access_halfwidth}] [expr {$y + $row_height + $access_margin}]]} {
    return 0
  }
  if {!$::escape_required} {
    return 1
  }
  set pitch [expr {round($track_pitch_y * $dbu)}]
  for {set level [expr {(($y + $escape_height) / $pitch + 1) * $pitch}]} {$level < $y + $row_height - $escape_height} {incr level $pitch} {
    if {![kept_overlap m3 [expr {$track - $access_halfwidth}] [expr {$level - $escape_height}] \
        [expr {$track + $access_halfwidth}] [expr {$level + $escape_height}]]} {
      return 1
    }
  }
  return 0
}

# The tracks that a spare's pins take at a site, one a pin and none shared
# with a pin of another net, as {track net ...}, or an empty list where a pin
# has none left.
proc pin_tracks {inst orient x y width} {
  global pin_boxes track_pitch row_height
  if {[kept_overlap m1 $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
    return {}
  }
  set options [dict create]
  set nets [dict create]
  foreach box [dict get $pin_boxes [[$inst getMaster] getName] $orient] {
    lassign $box pin x0 y0 x1 y1
    set net [[[$inst findITerm $pin] getNet] getName]
    dict set nets $pin $net
    dict lappend options $pin
    for {set track [expr {(($x + $x0 + $track_pitch - 1) / $track_pitch) * $track_pitch}]} {$track <= $x + $x1} {incr track $track_pitch} {
      if {[open_track $track $y $net]} {
        dict lappend options $pin $track
      }
    }
  }
  set taken [dict create]
  foreach entry [lsort -integer -index 1 [lmap pin [dict keys $options] {list $pin [llength [dict get $options $pin]]}]] {
    set pin [lindex $entry 0]
    set net [dict get $nets $pin]
    set free [lmap track [lsort -unique [dict get $options $pin]] {
      expr {$::distinct_required && [dict exists $taken $track] && [dict get $taken $track] ne $net ? [continue] : $track}}]
    if {![llength $free]} {
      return {}
    }
    dict set taken [lindex $free 0] $net
  }
  return $taken
}

# Occupied sites, row by row, of every cell but the spares not yet placed,
# and of the keep-outs, which have rows under their wider side
set settled [dict create]
proc row_occupancy {} {
  global block occupied settled
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $settled [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
        dict lappend occupied [$box yMin] [list [$area xMin] [$area xMax]]
      }
    }
  }
}

# Free stretches of each row inside a square, as {y orient x0 x1}
proc free_rows {number} {
  global block squares occupied site_width
  lassign [dict get $squares $number] sx0 sy0 sx1 sy1
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $sy0 || [$box yMax] > $sy1 || [$box xMax] <= $sx0 || [$box xMin] >= $sx1} continue
    set origin [lindex [$row getOrigin] 0]
    set x0 [expr {$origin + max(0, ($sx0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {min([$box xMax], $origin + (($sx1 - $origin) / $site_width) * $site_width)}]
    set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span a b
      if {$b <= $start || $a >= $x1} continue
      if {$a > $start} {
        lappend stretches [list [$box yMin] [$row getOrient] $start $a]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend stretches [list [$box yMin] [$row getOrient] $start $x1]
    }
  }
  return $stretches
}

proc place_spare {inst number} {
  global group_points occupied site_width row_height dbu
  lassign [dict get $group_points $number] px py
  set master [[$inst getMaster] getName]
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach stretch [free_rows $number] {
    lassign $stretch y orient x0 x1
    set orient [expr {$orient eq "MX" ? "MX" : "R0"}]
    for {set x $x0} {$x + $width <= $x1} {incr x $site_width} {
      set gap [expr {abs($x + $width / 2.0 - $px * $dbu) + abs($y + $row_height / 2.0 - $py * $dbu)}]
      lappend candidates [list $gap $x $y $orient]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate gap x y orient
    if {[dict exists $::forbidden [$inst getName],$x,$y]} continue
    set tracks [pin_tracks $inst $orient $x $y $width]
    if {[llength $tracks]} {
      dict for {track net} $tracks {
        dict set ::claimed $track,$y $net
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      dict set ::settled [$inst getName] 1
      return 1
    }
  }
  return 0
}

set forbidden [dict create]
set claimed [dict create]
set escape_required 1
set distinct_required 1
set track_state [dict create]
set without_escape {}
set half_index [dict create]
set widened {}
proc place_group {number members} {
  global half_index half_sides removed widened
  set members [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $members {
    list [[$inst getMaster] getWidth] $inst}]] {lindex $entry 1}]
  foreach inst $members {
    while {![place_spare $inst $number]} {
      if {[dict get $half_index $number] + 1 >= [llength $half_sides] && $::escape_required} {
        set placed 0
        foreach {escape halfwidth distinct} {0 354 1 0 309 1 0 309 0} {
          set ::escape_required $escape
          set ::access_halfwidth $halfwidth
          set ::distinct_required $distinct
          set placed [place_spare $inst $number]
          if {$placed} break
        }
        set ::escape_required 1
        set ::access_halfwidth 354
        set ::distinct_required 1
        if {$placed} {
          lappend ::without_escape "[$inst getName] ($halfwidth[expr {$distinct ? "" : ", tracks shared"}])"
          break
        }
      }
      dict incr half_index $number
      if {[dict get $half_index $number] >= [llength $half_sides]} {
        fail "[$inst getName] finds no site with reachable pins within [lindex $half_sides end] um of its grid point"
      }
      set half [lindex $half_sides [dict get $half_index $number]]
      incr removed [take_fill $number $half]
      row_occupancy
      lappend widened "$number to $half um"
    }
  }
}

row_occupancy
foreach group $groups {
  set number [lindex $group 0]
  dict set half_index $number 0
  place_group $number [lmap inst $spares {expr {[string match spare_${number}_* [$inst getName]] ? $inst : [continue]}}]
}
puts "[llength $widened] squares widened: [join $widened {, }]"
puts "[llength $without_escape] spares placed without a Via2 within their row (access half width): [join $without_escape {, }]"
check_placement
foreach inst $spares {
  set number [string range [$inst getName] 6 8]
  if {[square_of [$inst getBBox] $number] ne $number} {
    fail "[$inst getName] left the square of group $number"
  }
}
set lines {}
set largest 0.0
foreach group $groups {
  lassign $group number x y
  set members [lmap inst $spares {expr {[string match spare_${number}_* [$inst getName]] ? $inst : [continue]}}]
  set sum_x 0.0
  set sum_y 0.0
  set spread 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set sum_x [expr {$sum_x + $centre_x}]
    set sum_y [expr {$sum_y + $centre_y}]
    set spread [expr {max($spread, abs($centre_x - $x) + abs($centre_y - $y))}]
  }
  set largest [expr {max($largest, $spread)}]
  lappend lines [format "group %s point %8.2f %8.2f centre %8.2f %8.2f farthest cell %6.2f um" $number $x $y \
    [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $spread]
}
set channel [open $revb_reports/eco_revd_groups.txt w]
puts $channel [join $lines "\n"]
close $channel
step placement

# ROUTE
# The global route gives the tie nets their guides. Only they are routed, in
# a session of their own, with every other net held as fixed special wiring,
# so that no other wire can move.
set overflow [global_route_overflow $revb_reports/eco_revd_congestion.rpt -end_incremental]
if {$overflow > 0} {
  fail "global route overflow $overflow, congestion in $revb_reports/eco_revd_congestion.rpt"
}
step global_route
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill [$inst getName] 1
  }
}
filler_placement $filler_cells
set outside {}
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [dict exists $fill [$inst getName]]} continue
  incr added
  if {[square_of [$inst getBBox]] eq ""} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  fail "[llength $outside] fill cells placed outside the groups' squares: [lrange $outside 0 9]"
}
global_connect
release_locked_cells $placed
check_placement
foreach net [dict keys $tie_nets] {
  set loads [llength [lmap iterm [[$block findNet $net] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads > $max_fanout} {
    fail "tie net $net has $loads loads"
  }
}

proc route_ties {names tag} {
  global revb_results revb_threads
  set copy $revb_results/ties_${tag}_in.odb
  set routed $revb_results/ties_$tag.odb
  set def_file $revb_results/ties_$tag.def
  set names_file $revb_results/ties_$tag.txt
  write_db $copy
  set channel [open $names_file w]
  puts $channel [join [dict keys $names] "\n"]
  close $channel
  if {[catch {exec env FIX_DB=$copy FIX_OUT=$routed FIX_DEF=$def_file FIX_NAMES=$names_file FIX_TAG=$tag \
      THREADS=$revb_threads openroad -no_init -exit flow/eco_revd_fix.tcl > $revb_results/logs/ties_$tag.log 2>@1}]} {
    fail "tie route $tag failed, log in $revb_results/logs/ties_$tag.log"
  }
  import_wires $routed $def_file $names
  file delete $copy $routed $def_file
}

route_ties $tie_nets ties
set violations [check_apart ties]
step route

# A violation must name a tie net, since no other wire may change. The spare
# whose pin lies nearest to it moves to its next site, with fill taken out of
# its square and put back as before, and the tie nets named are routed again.
set tag ties
set moved {}
for {set fix 1} {$violations > 0 && $fix <= $revb_fixes} {incr fix} {
  set channel [open $revb_reports/eco_revb_rules_$tag.rpt]
  set report [read $channel]
  close $channel
  set names [dict create]
  set culprits [dict create]
  foreach violation [regexp -all -inline {violation type:[^\n]*(?:\n(?!\s*violation type:)[^\n]*)*} $report] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violation -> x0 y0 x1 y1]} {
      fail "a rule violation without a box, in $revb_reports/eco_revb_rules_$tag.rpt"
    }
    set centre_x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set centre_y [expr {($y0 + $y1) / 2.0 * $dbu}]
    set nearest ""
    set nearest_gap [expr {3.0 * $dbu}]
    foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
      if {![dict exists $tie_nets $name]} continue
      dict set names $name 1
      foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
        if {$gap < $nearest_gap} {
          set nearest [$iterm getInst]
          set nearest_gap $gap
        }
      }
    }
    if {![dict size $names]} {
      fail "a rule violation names no tie net, in $revb_reports/eco_revb_rules_$tag.rpt"
    }
    if {$nearest ne ""} {
      dict set culprits [$nearest getName] $nearest
    }
  }

  global_route -start_incremental
  dict for {name inst} $culprits {
    lassign [$inst getLocation] x y
    dict set forbidden $name,$x,$y 1
    dict unset settled $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $tie_nets [[$iterm getNet] getName]]} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  set numbers [lsort -unique [lmap name [dict keys $culprits] {string range $name 6 8}]]
  foreach number $numbers {
    incr removed [take_fill $number [lindex $half_sides [dict get $half_index $number]]]
  }
  row_occupancy
  foreach number $numbers {
    place_group $number [lmap name [dict keys $culprits] {expr {[string match spare_${number}_* $name] ? [dict get $culprits $name] : [continue]}}]
  }
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set overflow [global_route_overflow $revb_reports/eco_revd_congestion_fix$fix.rpt -end_incremental]
  if {$overflow > 0} {
    fail "global route overflow $overflow, congestion in $revb_reports/eco_revd_congestion_fix$fix.rpt"
  }
  # The placer keeps its own copy of the rows from its last call, so it reads
  # the moved spares again, every cell locked, before the fill goes back.
  set held [lock_placed_cells]
  detailed_placement
  release_locked_cells $held
  filler_placement $filler_cells
  global_connect
  check_placement
  lappend moved "round $fix: [dict size $culprits] spares moved, [dict size $names] tie nets routed again"
  puts [lindex $moved end]
  set tag ties_fix$fix
  route_ties $names $tag
  set violations [check_apart $tag]
}
if {$violations > 0} {
  fail "$violations rule violations left, listed in $revb_reports/eco_revb_rules_$tag.rpt"
}
set antenna_nets [check_antennas -report_file $revb_reports/eco_revd_antennas.txt]
if {$antenna_nets > 0} {
  fail "$antenna_nets antenna nets, listed in $revb_reports/eco_revd_antennas.txt"
}
step checks

write_revb_results 6_eco_revd
revb_summary eco_revd $start_cells [list \
  [format "spare_groups        %d" [llength $groups]] \
  [format "spare_cells         %d" [llength $spares]] \
  [format "tie_nets            %d" [dict size $tie_nets]] \
  [format "fill_cells          %d taken out, %d put back" $removed $added] \
  [format "group_spread_um     %.2f (farthest spare from its grid point)" $largest] \
  {*}[lmap line $moved {format "tie_route_fix       %s" $line}] \
  [format "rule_violations     %d" $violations] \
  [format "antenna_nets        %d" $antenna_nets]]

# Revision B's final stage runs next and must find nothing to repair, since
# no cell of revision C may be resized or moved.
set over [pins_over $revb_slew_target $revb_reports/eco_revd_slew.txt]
set hold_ends {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    lappend hold_ends [get_full_name [[$path_end path] pin]]
  }
}
if {[dict size $over] || [llength $hold_ends]} {
  fail "[dict size $over] pins over $revb_slew_target ns and [llength [lsort -unique $hold_ends]] hold endpoints under 0,\
    which the final stage would repair: [lrange [concat [dict keys $over] $hold_ends] 0 9]"
}
