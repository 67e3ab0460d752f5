set stage eco_revc
source flow/common.tcl
source flow/routing.tcl
source flow/eco_common.tcl
source flow/eco_revb_common.tcl
load_stage $::env(REVC_START_DB) $repair_corners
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
set start_cells [cell_places]
set channel [open $revb_results/start_cells.txt w]
puts $channel $start_cells
close $channel
step constraints

# LOOKUPS
# Names as in the netlist; the database escapes the brackets of a flattened
# bus (u_lane0.p8_found\[0\]_reg).
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc instance {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in revision B's database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets that a net reaches through buffers, itself included.
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [pin_net $inst X]
    lappend nets {*}[buffered_nets $output]
  }
  return $nets
}

# Of the nets given, the one with room for another load that is nearest to a
# place, measured to its driver and loads.
proc nearest_net {nets place} {
  set best NULL
  set best_distance 1e9
  foreach net $nets {
    set loads [net_loads $net]
    if {[llength $loads] >= $::max_fanout} continue
    set pins [lmap iterm $loads {$iterm getInst}]
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend pins $driver
    }
    foreach inst $pins {
      set gap [distance [centre $inst] $place]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return [list $best $best_distance]
}

# NEW CELLS
# Each new cell starts on top of the cell that it stands beside, and the
# legalization takes it to the nearest free site.
set new_cells {}
proc new_cell {master name beside} {
  global db block new_cells
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    fail "the name $name is taken"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cell $name ($master) not created"
  }
  set box [$beside getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  global block
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    fail "the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "net $name not created"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# FLAG NETS
# One line per decoder from the formal search: lane, decoder, net, polarity
# and driver.
set flags [dict create]
set channel [open $::env(REVC_FLAGS)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(?:u_lane)?([01])\s+(crv|geo[0-3])\s+(\S+)\s+(true|inverted)(?:\s|$)} $line -> lane decoder name polarity]} {
    fail "unparsed line in $::env(REVC_FLAGS): $line"
  }
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    fail "flag net $name of lane $lane $decoder not in the database"
  }
  dict set flags $lane $decoder [list $net $polarity]
}
close $channel
foreach lane {0 1} {
  foreach decoder {crv geo0 geo1 geo2 geo3} {
    if {![dict exists $flags $lane $decoder]} {
      fail "no flag net for lane $lane $decoder"
    }
  }
}

# TIE, SCAN ENABLE AND CLOCK OF A NEW REGISTER
# A new register takes its stage's gated clock from the leaf that clocks its
# neighbour, or from the nearest leaf of the same gate with room for a load.
# Where no leaf with room lies within the leaf cluster's diameter, a new leaf
# buffer beside it is hung on the nearest net of that gate's tree that has room.
set max_fanout 8
set clock_leaf_reach $cts_cluster_diameter
set scan_enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set tree_buffers 0

proc gate_tree {leaf} {
  set net $leaf
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "clock net [$net getName] has no driver"
    }
    if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
      return [buffered_nets $net]
    }
    set net [pin_net $driver A]
  }
  fail "no clock gate above [$leaf getName]"
}

proc register_clock {register neighbour place} {
  global tree_buffers clock_leaf_reach clock_leaf_buffer
  set leaf [pin_net $neighbour CLK]
  if {[llength [net_loads $leaf]] >= $::max_fanout} {
    set tree [gate_tree $leaf]
    set leaves [lmap net $tree {expr {[has_register_sinks $net] ? $net : [continue]}}]
    lassign [nearest_net $leaves $place] leaf gap
    if {$leaf eq "NULL" || $gap > $clock_leaf_reach} {
      lassign [nearest_net $tree $place] branch gap
      if {$branch eq "NULL"} {
        fail "no net of the tree above [$register getName] has room for a leaf buffer"
      }
      incr tree_buffers
      set buffer [new_cell $clock_leaf_buffer "[$register getName]_clock_buffer" $neighbour]
      set leaf [new_net "[$register getName]_clock"]
      connect $buffer A $branch
      connect $buffer X $leaf
      puts "new leaf buffer [$buffer getName] on [$branch getName], $gap um away"
    }
  }
  connect $register CLK $leaf
}

proc has_register_sinks {net} {
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne $::clock_gate_cell} {
      return 1
    }
  }
  return 0
}

# SCAN CHAINS
# A new register follows its neighbour in the neighbour's chain: it takes the
# neighbour's output as scan data, and the chain's next link (a scan data pin,
# a hold buffer or the scan output port) moves to the new register's output.
set inserted [dict create]
proc chain_next {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([regexp {^sg13g2_(buf|dlygate)} $master] && [llength [next_links [pin_net $inst X]]])} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list bterm $bterm]
    }
  }
  fail "no chain link on [$net getName]"
}

proc next_links {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[next_links [pin_net $inst X]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc new_register {name neighbour data} {
  global block inserted scan_enable_nets
  set register [new_cell sg13g2_sdfrbpq_1 $name $neighbour]
  set place [centre $neighbour]
  set output [new_net [string range $name 0 end-4]]
  connect $register D $data
  connect $register Q $output
  register_clock $register $neighbour $place

  set tie [new_cell sg13g2_tiehi "${name}_tie" $neighbour]
  set tied [new_net "${name}_reset"]
  connect $tie L_HI $tied
  connect $register RESET_B $tied

  set enable [pin_net $neighbour SCE]
  if {[llength [net_loads $enable]] >= $::max_fanout} {
    lassign [nearest_net $scan_enable_nets $place] enable gap
    if {$enable eq "NULL"} {
      fail "no scan enable net with room for [$register getName]"
    }
  }
  connect $register SCE $enable

  set link [pin_net $neighbour Q]
  lassign [chain_next $link] kind next
  connect $register SCD $link
  $next disconnect
  $next connect $output
  dict set inserted [$neighbour getName] $name
  return $register
}

# Revision B's cells are locked, and the global route is opened before the
# edits so that it follows them.
remove_fillers
set placed [lock_placed_cells]
global_route -start_incremental

# THE FLAG, LANE BY LANE
# p3 to p11 follow the table-error flag's registers, each beside its
# namesake and on its clock. The geometry flags are gated by their found bits
# beside their decoders, so that only one wire runs from each bank to the P9
# OR gate. Each long wire gets a driver sized for its length: the curvature
# flag's and the gated flags' towards the registers, and the found bits' from
# their registers to the decoders, where a scan flop alone reached 1.5 ns.
set stages {p3 p4 p5 p6 p7 p8 p9 p10 p11}
set wire_buffers {sg13g2_buf_2 150 sg13g2_buf_4 600 sg13g2_buf_8}   ;# cell, up to um, next cell
set wire_inverters {sg13g2_inv_2 150 sg13g2_inv_4 600 sg13g2_inv_8}
set wire_ands {sg13g2_and2_1 150 sg13g2_and2_2}
proc wire_driver {sizes length} {
  set cell [lindex $sizes 0]
  foreach {bound larger} [lrange $sizes 1 end] {
    if {$length > $bound} {
      set cell $larger
    }
  }
  return $cell
}

foreach lane {0 1} {
  set prefix u_lane$lane

  # P3 from the curvature decoder, through an inverter or a buffer beside it
  lassign [dict get $flags $lane crv] crv_flag polarity
  set p3_neighbour [instance $prefix.p3_table_error_reg]
  set decoder [net_driver $crv_flag]
  set length [distance [centre $decoder] [centre $p3_neighbour]]
  set driver [new_cell [wire_driver [expr {$polarity eq "inverted" ? $wire_inverters : $wire_buffers}] $length] \
    $prefix.corrected_crv_driver $decoder]
  set data [new_net $prefix.corrected_crv]
  connect $driver A $crv_flag
  connect $driver [expr {$polarity eq "inverted" ? "Y" : "X"}] $data
  set crv_flag $data
  set previous [new_register $prefix.p3_corrected_reg $p3_neighbour $crv_flag]

  # P4 to P8
  foreach stage {p4 p5 p6 p7 p8} {
    set previous [new_register $prefix.${stage}_corrected_reg [instance $prefix.${stage}_table_error_reg] \
      [pin_net $previous Q]]
  }
  set p8_corrected [pin_net $previous Q]

  # P9 geometry flags
  set p9_neighbour [instance $prefix.p9_table_error_reg]
  set or_place [centre $p9_neighbour]
  set gated {}
  foreach superlayer {0 1 2 3} {
    lassign [dict get $flags $lane geo$superlayer] flag polarity
    set decoder [net_driver $flag]
    set found_register [instance $prefix.p8_found\[$superlayer\]_reg]
    set length [distance [centre $found_register] [centre $decoder]]
    set found_buffer [new_cell [wire_driver $wire_buffers $length] $prefix.corrected_geo${superlayer}_found_buffer $found_register]
    set found [new_net $prefix.corrected_geo${superlayer}_found]
    connect $found_buffer A [pin_net $found_register Q]
    connect $found_buffer X $found
    if {$polarity eq "true"} {
      set gate [new_cell sg13g2_and2_1 $prefix.corrected_geo${superlayer}_and $decoder]
      connect $gate A $flag
      connect $gate B $found
    } else {
      set gate [new_cell sg13g2_nor2b_1 $prefix.corrected_geo${superlayer}_and $decoder]
      connect $gate A $flag
      connect $gate B_N $found
    }
    set local [new_net $prefix.corrected_geo${superlayer}_local]
    set output [lindex [lmap term [$gate getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    $output connect $local
    set length [distance [centre $decoder] $or_place]
    set cell [wire_driver $wire_buffers $length]
    set buffer [new_cell $cell $prefix.corrected_geo${superlayer}_buffer $decoder]
    set wire [new_net $prefix.corrected_geo$superlayer]
    connect $buffer A $local
    connect $buffer X $wire
    lappend gated $wire
    puts [format "lane %d geo%d: flag %s at %.0f %.0f, %.0f um from P9, %s" \
      $lane $superlayer [$flag getName] {*}[centre $decoder] $length $cell]
  }
  set any_geo [new_cell sg13g2_or4_1 $prefix.corrected_geo_or $p9_neighbour]
  set any_geo_net [new_net $prefix.corrected_geo_any]
  foreach pin {A B C D} wire $gated {
    connect $any_geo $pin $wire
  }
  connect $any_geo X $any_geo_net
  set p9_or [new_cell sg13g2_or2_1 $prefix.corrected_p9_or $p9_neighbour]
  set p9_data [new_net $prefix.corrected_p9_data]
  connect $p9_or A $any_geo_net
  connect $p9_or B $p8_corrected
  connect $p9_or X $p9_data
  set previous [new_register $prefix.p9_corrected_reg $p9_neighbour $p9_data]

  # P10 and P11
  foreach stage {p10 p11} {
    set previous [new_register $prefix.${stage}_corrected_reg [instance $prefix.${stage}_table_error_reg] \
      [pin_net $previous Q]]
  }
  set p11_corrected [pin_net $previous Q]

  # P12 result bit 44
  # The bit is 0 for a result in revision B, so the flag is ORed into its
  # data when a result is loaded. res_valid's next state is p11_valid or a
  # reply with the registered reset low, so with p11_valid it selects a
  # result, without a branch of the reset tree. The select is formed beside
  # res_valid and sized for its wire to the output register, because a far
  # load on res_valid's data net made the final stage resize its driver (R34).
  set output_register [instance res${lane}_data\[44\]_reg]
  set valid_register [instance res${lane}_valid_reg]
  set old_data [pin_net $output_register D]
  set length [distance [centre $valid_register] [centre $output_register]]
  set select [new_cell [wire_driver $wire_ands $length] $prefix.corrected_select_and $valid_register]
  set select_net [new_net $prefix.corrected_select]
  connect $select A [pin_net $valid_register D]
  connect $select B [pin_net [instance $prefix.p11_valid_reg] Q]
  connect $select X $select_net
  set merge [new_cell sg13g2_a21o_1 $prefix.corrected_result_or $output_register]
  set merged [new_net $prefix.corrected_result]
  connect $merge A1 $select_net
  connect $merge A2 $p11_corrected
  connect $merge B1 $old_data
  connect $merge X $merged
  connect $output_register D $merged
}
puts "[llength $new_cells] cells added, $tree_buffers clock leaf buffers"
step netlist

# PLACEMENT
# The new cells go to the nearest free sites, with every cell of revision B
# locked where it is.
set requested [cell_places]
detailed_placement -max_displacement $revb_blocked_displacement
check_placement
set moves {}
foreach inst $new_cells {
  lassign [dict get $requested [$inst getName]] master x y
  lassign [$inst getLocation] new_x new_y
  lappend moves [list [$inst getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
}
set moves [lsort -real -decreasing -index 1 $moves]
set channel [open $revb_reports/eco_revc_moves.txt w]
foreach move $moves {
  puts $channel [format "%-50s %8.2f" {*}$move]
}
close $channel
set moves [format "largest move of a new cell %.2f um (%s)" [lindex $moves 0 1] [lindex $moves 0 0]]
puts $moves
step placement

# ROUTE
lassign [route_touched_nets $placed 1] routed markers violations antenna_nets
write_revb_results 6_eco_revc

# CHAIN REPORT
# Revision A's chain report with each new register after its neighbour, in
# the same format, for the scan shift simulation.
set channel [open $::env(REVC_CHAINS)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set chains {}
foreach line $lines {
  if {[regexp {^chain (\d+): (\d+) flops, (.*)$} $line -> chain count ends]} {
    lappend chains [list $chain $ends {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set entry [lindex $chains end]
    set names [lindex $entry 2]
    lappend names $name
    while {[dict exists $inserted $name]} {
      set name [dict get $inserted $name]
      lappend names $name
    }
    lset chains end 2 $names
  } else {
    fail "unparsed line in $::env(REVC_CHAINS): $line"
  }
}
set count 0
set channel [open $revb_reports/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain ends names
  puts $channel "chain $chain: [llength $names] flops, $ends"
  foreach name $names {
    puts $channel "  $name"
  }
  incr count [llength $names]
}
close $channel
if {$count != [llength $lines] - [llength $chains] + [dict size $inserted]} {
  fail "the chain report holds $count registers, not revision A's and the [dict size $inserted] new ones"
}

if {$violations > 0} {
  fail "$violations rule violations, listed in $revb_reports/eco_revb_rules_1*.rpt"
}
revb_summary eco_revc $start_cells [list \
  [format "new_cells           %d (%d clock leaf buffers)" [llength $new_cells] $tree_buffers] \
  [format "round_1             %d nets routed, %s" $routed $moves] \
  [format "router_markers      %d (the router's own report)" $markers] \
  [format "rule_violations     %d" $violations] \
  [format "antenna_nets        %d" $antenna_nets]]

# The final stage resizes the driver of a net over its target, and a resized
# cell may move. No cell of revision B may move, so no net over the target may
# have one as its driver when this stage ends.
set kept_drivers {}
dict for {pin slew} [pins_over $revb_slew_target $revb_reports/eco_revc_slew.txt] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $start_cells [escaped $name]]} {
      lappend kept_drivers "$name ($pin at $slew ns)"
    }
  }
}
set kept_drivers [lsort -unique $kept_drivers]
if {[llength $kept_drivers]} {
  fail "[llength $kept_drivers] cells of revision B drive nets over $revb_slew_target ns: [join [lrange $kept_drivers 0 9] {, }]"
}
