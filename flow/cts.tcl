set stage cts
source flow/common.tcl
load_stage $results/4_place.odb $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_constraints $flow_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
step constraints

# SRAM CLOCK PINS
# The tree builder balances the SRAMs against the registers. They are taken off
# the clock here and given their own, earlier branch once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$sram_clock_pin is not connected"
  }
  $iterm disconnect
  lappend srams $inst
}
puts "[llength $srams] SRAM clock pins taken off the tree"

# CLOCK TREE
# Dummy loads are switched off because the tree builder stops with CTS-0118 while
# inserting them on this design. The gated branches are balanced without them.
set cells_before_tree [llength [$block getInsts]]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set tree_buffers [expr {[llength [$block getInsts]] - $cells_before_tree}]

# ROOT BUFFER AT THE PORT
# The tree builder puts its root buffer at the centre of the sinks, about 900 um
# from the clock pin, and the port's driver then sees that whole wire (0.606 ns
# at the slow corner). A buffer beside the pin drives it instead.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set trunk_net [odb::dbNet_create $block clock_port_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $trunk_net
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED

# GATED BRANCH ROOTS
# The clock gate has drive strength 1, and the tree builder puts the first
# buffer of a gated branch at the centre of its sinks, up to a few hundred um
# away. That wire broke the 0.6 ns clock slew limit at the slow corner, so
# each such buffer is moved beside its gate.
set moved_roots 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[lsearch -exact $cts_buffers [[$root getMaster] getName]] < 0} continue
  $root setLocation {*}[$inst getLocation]
  incr moved_roots
}
puts "$moved_roots gated branch roots moved beside their gates"

# FAR SINKS
# A register or clock gate farther than the reach from the pin that drives its
# clock gets a leaf buffer beside it. Far sinks of one net within a cluster's
# diameter share a buffer.
proc far_sink_groups {net} {
  global clock_sink_reach cts_cluster_diameter cts_cluster_size cts_buffers
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] in $cts_buffers} continue
    lassign [pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_sink_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  set groups {}
  while {[llength $far]} {
    set far [lassign $far seed]
    lassign $seed seed_iterm seed_x seed_y
    set group [list $seed]
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {[llength $group] < $cts_cluster_size && abs($x - $seed_x) + abs($y - $seed_y) <= $cts_cluster_diameter} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    lappend groups $group
  }
  return $groups
}

proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_buffers 0
set far_sinks 0
foreach net [clock_tree_nets] {
  foreach group [far_sink_groups $net] {
    incr leaf_buffers
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$leaf_buffers]
    set leaf_net [odb::dbNet_create $block clock_leaf_$leaf_buffers]
    $leaf_net setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr far_sinks
    }
    set count [llength $group]
    $buffer setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
  }
}

# WIDE CLOCK NETS
# The tree builder can hang more than a cluster's worth of buffers on one net
# (16 on the status counters' root in R29), over Liberty's fanout limit of 8.
# Such loads are split west to east into groups of a cluster's size, each
# behind a buffer of the driver's size.
set split_buffers 0
set split 1
while {$split} {
  set split 0
  foreach net [clock_tree_nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list $iterm {*}[pin_location $iterm]]
      }
    }
    if {$driver eq "" || [llength $loads] <= $cts_cluster_size} continue
    set master [[$driver getInst] getMaster]
    if {[lsearch -exact $cts_buffers [$master getName]] < 0} {
      set master [[ord::get_db] findMaster $clock_leaf_buffer]
    }
    set loads [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
      incr split_buffers
      set buffer [odb::dbInst_create $block $master clock_split_buffer_$split_buffers]
      set group_net [odb::dbNet_create $block clock_split_$split_buffers]
      $group_net setSigType CLOCK
      set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $group_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      $buffer setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
    }
    set split 1
  }
}

detailed_placement
global_connect
puts "$far_sinks far clock sinks on $leaf_buffers leaf buffers, $split_buffers buffers on wide clock nets"
step clock_tree

set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# CLOCK NETWORK
# Walks the tree from the clock port. Buffers outside the clock gates can feed
# an SRAM branch, and every pin on the way is checked for slew and fanout.
proc clock_network {} {
  set nets [list [list [get_nets clk] 0]]
  set buffers {}
  set pins {}
  set fanouts {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gated
    set loads [get_pins -of_objects $net -filter "direction==input"]
    dict set fanouts [get_full_name $net] [llength $loads]
    foreach pin $loads {
      if {[$pin is_top_level_port]} continue
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^sg13g2_buf_} $ref]} {
        set below $gated
      } elseif {[regexp {lgcp} $ref]} {
        set below 1
      } else {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set next [get_nets -quiet -of_objects $output]
      if {$next eq ""} continue
      if {!$below} {
        lappend buffers $output
      }
      lappend pins $output
      lappend nets [list $next $below]
    }
  }
  return [list $buffers $pins $fanouts]
}

proc clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e9}]
}

proc register_mean {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means $corner] * 1e9}]
}

# SRAM BRANCHES
# Each SRAM gets a buffer in its channel, fed from the ungated tree buffer whose
# arrival plus the branch's own delay comes closest to the target. The branch
# delay is first guessed, then measured, and the tap chosen again.
sta::worst_slack -max
lassign [clock_network] tap_pins
set taps {}
foreach pin $tap_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm X] getNet]
  lassign [pin_location [$inst findITerm X]] x y
  lappend taps [list $net $x $y [clock_arrival $pin fast]]
}
set target [expr {[register_mean fast] - $sram_clock_advance}]
puts [format "register mean %.3f ns, SRAM target %.3f ns (fast)" [register_mean fast] $target]

proc choose_tap {x y branch_delay} {
  global taps target sram_tap_reach cts_cluster_size
  set best {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $sram_tap_reach} continue
    if {[llength [$net getITerms]] > $cts_cluster_size} continue
    set score [expr {abs($arrival + $branch_delay - $target) + 1e-4 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival]
    }
  }
  if {$best eq ""} {
    fail "no tree buffer within $sram_tap_reach um of ($x, $y)"
  }
  return [lrange $best 1 2]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set branch 0
set branches {}
foreach sram $srams {
  set iterm [$sram findITerm $sram_clock_pin]
  lassign [pin_location $iterm] x y
  set box [$sram getBBox]
  set channel_y [expr {$y * $dbu < ([$box yMin] + [$box yMax]) / 2
    ? [$box yMin] / double($dbu) - $macro_halo_pin - 2.0
    : [$box yMax] / double($dbu) + $macro_halo_pin + 2.0}]
  lassign [choose_tap $x $channel_y 0.08] net arrival
  incr branch
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$branch]
  set branch_net [odb::dbNet_create $block sram_clock_$branch]
  $branch_net setSigType CLOCK
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($channel_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch_net
  $iterm connect $branch_net
  lappend branches [list $sram $buffer $x $channel_y $arrival]
}

foreach round {1 2 3} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set moved 0
  set next {}
  foreach entry $branches {
    lassign $entry sram buffer x y tap_arrival
    set arrival [clock_arrival [get_pins [$sram getName]/$sram_clock_pin] fast]
    if {abs($arrival - $target) > 0.03} {
      lassign [choose_tap $x $y [expr {$arrival - $tap_arrival}]] net tap_arrival
      set input [$buffer findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        incr moved
      }
    }
    lappend next [list $sram $buffer $x $y $tap_arrival]
  }
  set branches $next
  puts "SRAM branches, round $round: $moved taps moved"
  if {!$moved} break
}
detailed_placement
global_connect
step sram_branches

# TIMING REPAIR
# As in placement, scan_en is left free so that shift paths get hold buffers.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
step repair_setup

set cells_before_hold [llength [$block getInsts]]
set area_before_hold [rsz::design_area]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [rsz::hold_buffer_count]
set hold_area [expr {([rsz::design_area] - $area_before_hold) * 1e12}]
step repair_hold

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $results/5_cts.odb
step detailed_placement

# TIMING
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing $reports/cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $timing
foreach sram $srams {
  set inputs [get_pins [$sram getName]/* -filter "direction==input"]
  report_checks -path_delay min -scenes fast -to $inputs -digits 3 >> $timing
  report_checks -path_delay max -scenes slow -to $inputs -digits 3 >> $timing
  report_checks -path_delay max -scenes slow -from [get_pins [$sram getName]/$sram_clock_pin] -digits 3 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set skew $reports/cts_skew.txt
report_clock_skew -setup -scenes slow -digits 3 > $skew
report_clock_skew -hold -scenes fast -digits 3 >> $skew

# CLOCK FIGURES
lassign [clock_network] tap_pins clock_pins fanouts
set clock_slew 0.0
set clock_slew_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}
lassign [register_clock_slew typ $clock_pin_slew_typ] typ_slew typ_slew_pin typ_slew_over
set clock_fanout 0
dict for {net fanout} $fanouts {
  set clock_fanout [expr {max($clock_fanout, $fanout)}]
}

set latency {}
foreach corner {slow fast} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners $corner] * 1e9}]
  }
  set mean [register_mean $corner]
  set advances {}
  foreach sram $srams {
    lappend advances [expr {$mean - [clock_arrival [get_pins [$sram getName]/$sram_clock_pin] $corner]}]
  }
  dict set latency $corner [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
}

set sram_report [open $reports/cts_sram_clock.txt w]
puts $sram_report [format "%-28s %-24s %9s %9s %9s %9s" sram tap "slow ns" "fast ns" "adv slow" "adv fast"]
foreach sram $srams {
  set pin [get_pins [$sram getName]/$sram_clock_pin]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  set tap_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]]
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  puts $sram_report [format "%-28s %-24s %9.3f %9.3f %9.3f %9.3f" [$sram getName] $tap_net $slow $fast \
    [expr {[lindex [dict get $latency slow] 0] - $slow}] [expr {[lindex [dict get $latency fast] 0] - $fast}]]
}
close $sram_report

# CHECKS
set findings [design_findings $reports/cts]
if {$clock_slew > 0.6} {
  lappend findings "clock pin $clock_slew_pin has a slew of $clock_slew ns"
}
if {$typ_slew_over} {
  lappend findings "$typ_slew_over register clock pins over $clock_pin_slew_typ ns at the typical corner, worst $typ_slew_pin"
}
if {$clock_fanout > $cts_cluster_size} {
  lappend findings "a clock net drives $clock_fanout pins"
}
step checks

# SUMMARY
set summary [open $reports/cts.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ns   %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $summary [format "setup_tns_%s_ns   %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ns    %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $summary [format "hold_tns_%s_ns    %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}
foreach corner {slow fast} {
  lassign [dict get $latency $corner] mean earliest latest advance_min advance_max
  puts $summary [format "latency_%s_ns     %.3f (registers %.3f to %.3f)" $corner $mean $earliest $latest]
  puts $summary [format "register_spread_%s_ns %.3f" $corner [expr {$latest - $earliest}]]
  puts $summary [format "sram_advance_%s_ns %.3f to %.3f" $corner $advance_min $advance_max]
}
puts $summary [format "tree_buffers        %d" $tree_buffers]
puts $summary [format "clock_slew_max_ns   %.3f (%s)" $clock_slew $clock_slew_pin]
puts $summary [format "clock_pin_slew_typ_ns %.3f (%s)" $typ_slew $typ_slew_pin]
puts $summary [format "far_clock_sinks     %d on %d leaf buffers" $far_sinks $leaf_buffers]
puts $summary [format "clock_fanout_max    %d" $clock_fanout]
puts $summary [format "hold_buffers        %d" $hold_buffers]
puts $summary [format "hold_buffer_area_um2 %.0f" $hold_area]
puts $summary [format "max_slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "max_cap_violations  %d" [sta::max_capacitance_violation_count]]
puts $summary [format "max_fanout_violations %d" [sta::max_fanout_violation_count]]
foreach finding $findings {
  puts $summary "FINDING $finding"
}
close $summary
puts [exec cat $reports/cts.txt $skew $reports/cts_sram_clock.txt]

if {[llength $findings]} {
  fail "[llength $findings] findings, listed in $reports/cts.txt"
}
