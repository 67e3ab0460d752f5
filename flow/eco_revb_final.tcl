set stage eco_revb_final
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
source flow/eco_revb_common.tcl
load_stage $revb_results/6_eco_revb.odb $repair_corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "zero extensions taken off [strip_zero_extensions $revb_results/wires_start.def] nets"

set ::clock_tree_built 1
read_constraints $revb_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set channel [open $revb_results/start_cells.txt]
set start_cells [read $channel]
close $channel
set clock_nets [dict create]
foreach net [clock_tree_nets] {
  dict set clock_nets [$net getName] 1
}
step constraints

# A buffer beside a driver takes over its net's wire and loads. It is a
# sg13g2_buf_4, or the driver's own size where that is a larger buffer, since
# a weaker one in front of a sg13g2_buf_8 made its net slower (R30).
proc buffer_driver {name net round} {
  global block dbu buffered
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set cell sg13g2_buf_4
  if {[regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} {
    set cell [[$inst getMaster] getName]
  }
  incr buffered
  insert_buffer -buffer_cell $cell -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_buffer_${round}_$buffered -net_name slew_net_${round}_$buffered
  puts "buffered [get_full_name $net] after $name ([[$inst getMaster] getName]) with $cell"
}

# LONG NETS
# A driver cannot mend a net whose loads lie far away, whatever its size: R30's
# net12297 (0.35 pF, 2.2 kohm of wire from the middle band to lane 0's
# bit-mask gates) rose from 0.84 to 0.91 ns over three rounds of resizing and
# buffering at the driver. The loads beyond split_reach are grouped by place,
# no group wider than split_span, and each group gets a sg13g2_buf_4 at its
# centre. A lone load gets its buffer halfway along the wire instead. An
# antenna diode goes with the group around it, and a group of diodes alone
# stays on the driver's net.
set split_reach 150                 ;# um, driver to load
set split_span 150                  ;# um, half perimeter of a group
proc split_far_loads {net round} {
  global split_reach split_span dbu split
  set driver {}
  set far {}
  foreach pin [get_pins -of_objects $net] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[get_property $pin direction] eq "output"} {
      set driver $place
    } else {
      lappend far [list $pin {*}$place [string equal [[$inst getMaster] getName] sg13g2_antennanp]]
    }
  }
  if {![llength $driver]} {
    return 0
  }
  lassign $driver driver_x driver_y
  set loads {}
  foreach load $far {
    lassign $load pin x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $split_reach} {
      lappend loads $load
    }
  }

  # Groups as {pins min_x min_y max_x max_y gates}
  set groups {}
  foreach load [lsort -real -index 1 $loads] {
    lassign $load pin x y diode
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] pins min_x min_y max_x max_y gates
      set min_x [expr {min($min_x, $x)}]
      set min_y [expr {min($min_y, $y)}]
      set max_x [expr {max($max_x, $x)}]
      set max_y [expr {max($max_y, $y)}]
      if {$max_x - $min_x + $max_y - $min_y <= $split_span} {
        lappend pins $pin
        lset groups $index [list $pins $min_x $min_y $max_x $max_y [expr {$gates + !$diode}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [list $pin] $x $y $x $y [expr {!$diode}]]
    }
  }

  set count 0
  foreach group $groups {
    lassign $group pins min_x min_y max_x max_y gates
    if {$gates == 0} continue
    set x [expr {($min_x + $max_x) / 2.0}]
    set y [expr {($min_y + $max_y) / 2.0}]
    if {[llength $pins] == 1} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    incr split
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name split_buffer_${round}_$split -net_name split_net_${round}_$split
  }
  if {$count} {
    puts [format "split %s: %d loads beyond %d um in %d groups" [get_full_name $net] [llength $loads] $split_reach $count]
  }
  return $count
}

# EXTRACTION ROUNDS
# Each round reads the extraction only. The resizer's estimates, from placement
# or from the global route, missed every net that the ECO left over 0.6 ns
# (R21), so nothing here is estimated. A round repairs the driver of every net
# with a pin over the target and every hold endpoint under 0, then routes the
# nets that it touched. The stage ends when nothing is left, and stops when a
# round leaves as much as the one before.
set history {}
set previous ""
for {set round 1} {1} {incr round} {
  extract_apart round_$round $repair_corners
  set over [pins_over $revb_slew_target $revb_reports/eco_revb_final_slew_$round.txt]
  set hold_ends {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
      lappend hold_ends [get_full_name [[$path_end path] pin]]
    }
  }
  set hold_ends [lsort -unique $hold_ends]
  set count [expr {[dict size $over] + [llength $hold_ends]}]
  set worst_slew 0.0
  dict for {pin slew} $over {
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  lappend history [format "round_%d             %d pins over %.2f ns (worst %.3f ns), %d hold endpoints under 0" \
    $round [dict size $over] $revb_slew_target $worst_slew [llength $hold_ends]]
  puts [lindex $history end]
  step extraction_$round
  if {$count == 0} break
  if {$previous ne "" && $count >= $previous} {
    fail "not converging: round $round leaves $count misses after $previous, listed in $revb_reports/eco_revb_final_slew_$round.txt"
  }
  if {$round > $revb_max_rounds} {
    fail "$count misses left after $revb_max_rounds rounds"
  }
  set previous $count

  # DRIVERS OVER THE TARGET
  # Far loads are split off first, and a buffer that has split its net keeps
  # its size. A logic cell is given its next larger size. A register keeps its
  # size and its clock pin's net, and a cell without a larger size keeps its
  # own: a buffer beside the driver then takes over the net's wire and loads,
  # unless the net was split.
  # The clock tree is frozen, so a clock pin over the target is left to sign-off.
  set drivers [dict create]
  dict for {pin slew} $over {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} {
      puts "clock pin $pin at $slew ns left as it is"
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]] $net
    }
  }

  remove_fillers
  set placed [lock_placed_cells]
  global_route -start_incremental
  set buffered 0
  set split 0
  set resized {}
  set buffer_drivers {}
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "driver $name not found in the database"
    }
    set master [$inst getMaster]
    set split_groups [split_far_loads $net $round]
    if {$split_groups && [string match sg13g2_buf_* [$master getName]]} continue
    set larger ""
    if {[$master findMTerm CLK] eq "NULL" && [regexp {^(.*_)(\d+)$} [$master getName] -> family size]} {
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [$db findMaster $family$candidate] ne "NULL"} {
          set larger $family$candidate
          break
        }
      }
    }
    if {$larger ne ""} {
      $inst swapMaster [$db findMaster $larger]
      lappend resized $name
      puts "resized $name from [$master getName] to $larger"
    } elseif {!$split_groups} {
      lappend buffer_drivers $name
    }
  }
  foreach name $buffer_drivers {
    buffer_driver $name [dict get $drivers $name] $round
  }

  # HOLD ENDPOINTS
  # One sg13g2_buf_1 in front of the pin adds about 30 ps at the fast corner,
  # against at least 0.7 ns of setup slack on these paths.
  set delayed 0
  foreach pin $hold_ends {
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < 0.3} {
      fail "hold endpoint $pin has only $setup ns of setup slack"
    }
    incr delayed
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] \
      -buffer_name hold_buffer_${round}_$delayed -net_name hold_net_${round}_$delayed
  }
  lassign [legalize_within_bound $placed $revb_reports/eco_revb_final_moves_$round.txt] moves reverted

  # A resize that did not fit within the bound becomes a buffer beside the
  # driver, placed in a second legalization.
  foreach name $reverted {
    if {[dict exists $drivers $name]} {
      buffer_driver $name [dict get $drivers $name] $round
    }
  }
  if {[llength $reverted]} {
    lassign [legalize_within_bound $placed $revb_reports/eco_revb_final_moves_${round}_buffers.txt] buffer_moves
    append moves "; for the buffers in place of resizes, $buffer_moves"
  }
  set resized [expr {[llength $resized] - [llength $reverted]}]
  puts "round $round: $resized resized, $buffered buffered, $split split buffers, $delayed hold buffers"
  step repair_$round

  lassign [route_touched_nets $placed final_$round] routed markers violations antenna_nets
  lappend history [format "repair_%d            %d resized, %d slew buffers, %d split buffers, %d hold buffers, %d nets routed, %d router markers, %d rule violations, %d antenna nets, %s" \
    $round $resized $buffered $split $delayed $routed $markers $violations $antenna_nets $moves]
  if {$violations > 0} {
    fail "round $round: $violations rule violations, listed in $revb_reports/eco_revb_rules_final_${round}*.rpt"
  }
}

write_revb_results 6_eco_revb_final
revb_summary eco_revb_final $start_cells $history
