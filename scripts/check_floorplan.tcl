# Usage: FLOORPLAN_DB=build/flow/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/settings.tcl

set placed_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/4_place.odb"}]
set start_file [expr {[info exists ::env(FLOORPLAN_START_DB)] ? $::env(FLOORPLAN_START_DB) : "$results/2_floorplan.odb"}]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100 * $area / (double([$core dx]) * [$core dy])}]
}

# UTILIZATION AT THE START
# Taken from the floorplan's own database, before placement adds buffers.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start [utilization [[$start_db getChip] getBlock]]
set target [expr {100 * $utilization}]
verdict utilization [expr {abs($start - $target) <= 2.0 && abs($target - 56.0) <= 2.0}] \
  [format "%.2f %% at the floorplan, flow target %.1f %% (56 +- 2)" $start $target]

read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
puts [format "INFO placed utilization %.2f %%" [utilization $block]]

# OUTLINE
lassign $core x0 y0 x1 y1
set ratio [expr {double($x1 - $x0) / ($y1 - $y0)}]
verdict outline [expr {$ratio >= 1.4 && $ratio <= 1.6}] \
  [format "core %.2f x %.2f um, ratio %.3f (1.4 to 1.6, long side east-west)" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $ratio]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros (10)"

set bad {}
set boxes {}
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  lassign $box bx0 by0 bx1 by1
  if {$bx0 < $x0 || $by0 < $y0 || $bx1 > $x1 || $by1 > $y1} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getPlacementStatus], not fixed"
  }
  foreach {other other_box} $boxes {
    if {[overlap $box $other_box]} {
      lappend bad "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $box
}
verdict macro_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "inside the core, fixed, no overlap"}]

set bad [lmap inst $macros {expr {[$inst getOrient] in $allowed_orientations ? [continue] : "[$inst getName] [$inst getOrient]"}}]
verdict macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "R0 or MX only ($allowed_orientations allowed)"}]

# Pins (bottom edge in R0, top edge in MX) face the middle of the die: the edge
# rows towards their channels, the curvature tables towards the middle band.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MY} ? "south" : "north"}]
}
lassign $die dx0 dy0 dx1 dy1
set middle [expr {($dy0 + $dy1) / 2}]
set bad {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
  set wanted [expr {($by0 + $by1) / 2 < $middle ? "north" : "south"}]
  if {[pin_side $inst] ne $wanted} {
    lappend bad "[$inst getName] pins face [pin_side $inst], the middle of the die lies $wanted"
  }
}
verdict macro_pins_face_middle [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "every macro's pins face the middle of the die"}]

# KEEP-OUTS
# Every macro sits in a hard placement blockage at least the side halo wider,
# no row runs under a macro, and no cell stands in a keep-out.
set blockages [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : [box_of [$blockage getBBox]]}
}]
set halo [expr {round($macro_halo_side * $dbu) - 1}]
set bad {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
  set want [list [expr {max($x0, $bx0 - $halo)}] [expr {max($y0, $by0 - $halo)}] [expr {min($x1, $bx1 + $halo)}] [expr {min($y1, $by1 + $halo)}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage kx0 ky0 kx1 ky1
    lassign $want wx0 wy0 wx1 wy1
    if {$kx0 <= $wx0 && $ky0 <= $wy0 && $kx1 >= $wx1 && $ky1 >= $wy1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bad "[$inst getName] has no keep-out of $macro_halo_side um"
  }
  foreach row [$block getRows] {
    if {[overlap [box_of [$row getBBox]] [box_of [$inst getBBox]]]} {
      lappend bad "row [$row getName] runs under [$inst getName]"
      break
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach blockage $blockages {
    if {[overlap $box $blockage]} {
      incr intruders
      if {$intruders <= 5} {
        lappend bad "[$inst getName] stands in a keep-out"
      }
      break
    }
  }
}
verdict keep_outs [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad "; "] : "[llength $blockages] hard blockages cover every macro and its halo, no cell inside"}]

# PINS
# Each port on its planned edge; results split south (lane 0) and north (lane 1)
# of the middle, segment streams and the clock between the lanes' inner rows.
set inner_low 0
set inner_high $dy1
foreach inst $macros {
  if {![regexp {u_lane(\d)\.u_(crv_table|geo_sl3)} [$inst getName] -> lane]} continue
  lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
  if {$lane == 0} {
    set inner_low [expr {max($inner_low, $by1)}]
  } else {
    set inner_high [expr {min($inner_high, $by0)}]
  }
}
set bad {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend bad "$name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend bad "$name has no pin"
    continue
  }
  foreach pin $pins {
    lassign [box_of [$pin getBBox]] px0 py0 px1 py1
    set sides {}
    if {$px0 <= $dx0} { lappend sides west }
    if {$px1 >= $dx1} { lappend sides east }
    if {$py0 <= $dy0} { lappend sides south }
    if {$py1 >= $dy1} { lappend sides north }
    set y [expr {($py0 + $py1) / 2}]
    if {$edge ni $sides} {
      lappend bad "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}], planned $edge"
    } elseif {[string match res0* $name] && $y >= $middle} {
      lappend bad "$name in the north half, planned south"
    } elseif {[string match res1* $name] && $y <= $middle} {
      lappend bad "$name in the south half, planned north"
    } elseif {$edge eq "west" && ($y <= $inner_low || $y >= $inner_high)} {
      lappend bad "$name outside the middle band"
    } else {
      incr placed
    }
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
        lappend bad "$name on $layer"
      }
    }
  }
}
verdict pins [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "[llength $bad] misplaced: [join [lrange $bad 0 9] "; "]" : "$placed signal pins on their planned edges"}]

# LAYERS
# Signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2.
set tech [[ord::get_db] getTech]
set lowest [$tech findLayer Metal1]
set highest [$tech findLayer Metal5]
lassign $signal_layers low high
set ok [expr {[[$tech findLayer $low] getRoutingLevel] >= [$lowest getRoutingLevel] &&
              [[$tech findLayer $high] getRoutingLevel] <= [$highest getRoutingLevel]}]
set stored [$block getMaxRoutingLayer]
if {$stored > 0} {
  set ok [expr {$ok && $stored <= [$highest getRoutingLevel]}]
}
verdict signal_layer_setting $ok "flow routes signals on $low to $high, database top routing level $stored (Metal1 to Metal5)"

set bad {}
set supply_pin_layers {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $forbidden_layers} {
        lappend bad "[$net getName] special wire on [$layer getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$special} {
          dict set supply_pin_layers $layer 1
        }
        if {$layer in $forbidden_layers} {
          lappend bad "pin [$bterm getName] on $layer"
        }
      }
    }
  }
}
verdict top_metal2 [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "no shape on [join $forbidden_layers]"}]
verdict supply_pins [expr {[dict keys $supply_pin_layers] eq {TopMetal1}}] "supply pins on [join [dict keys $supply_pin_layers] {, }] (TopMetal1)"

puts [expr {$failures ? "FAIL floorplan check: $failures failed" : "PASS floorplan check"}]
exit [expr {$failures ? 1 : 0}]
