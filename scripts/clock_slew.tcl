set check clock-slew
source scripts/check_common.tcl

set mode [input CHECK_MODE]
set out [input CHECK_OUT]
file mkdir $out
load_layout [input CHECK_DB]
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints [mode_sdc $mode]
set extra_sdc [input CLOCK_SLEW_EXTRA_SDC none]
if {$extra_sdc ni {"" none}} {
  read_constraints $extra_sdc
}
set parasitics [read_parasitics [input CHECK_SPEF]]

# LIMIT
set limits {}
foreach line [constraint_lines {^set_max_transition .*-clock_path.*\[get_clocks \{?clk\}?\].*$}] {
  if {![regexp {\s([0-9.]+)\s+\[get_clocks} $line -> value]} {
    fail "limit not understood: $line"
  }
  lappend limits $value
}
if {![llength $limits]} {
  fail "the $mode constraints set no clock-path transition limit on clk"
}
set limit [tcl::mathfunc::min {*}$limits]

# CLOCK TREE
# Walks from the clock port through buffers, inverters and clock gates. Every
# other pin on a clock net is a sink and ends the walk.
set tree_pins {}
set sinks {}
set cells {buffer 0 gate 0}
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  fail "the clk port is not connected"
}
set nets [list [get_nets [$clock_net getName]]]
set visited {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lappend tree_pins $pin
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $ref]} {
      dict incr cells buffer
    } elseif {[regexp {gcp_\d+$} $ref] && $port eq "CLK"} {
      dict incr cells gate
    } else {
      dict lappend sinks $ref $pin
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      lappend tree_pins $output
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend nets $next
      }
    }
  }
}

# Every register and every SRAM must hang on the tree, or the walk missed a
# branch. A spare register's clock pin is tied low and hangs on no tree.
set register_pins 0
set tied_pins 0
foreach pin [all_registers -clock_pins] {
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} continue
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if {[regexp {^sg13g2_tie(hi|lo)$} [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {$tied} {
    incr tied_pins
  } else {
    incr register_pins
  }
}
if {$tied_pins} {
  puts "INFO clock-slew: $tied_pins register clock pins tied to a constant, not on the tree"
}
set register_sinks 0
set sram_sinks 0
set diode_sinks 0
set other_sinks {}
dict for {ref pins} $sinks {
  set master [[ord::get_db] findMaster $ref]
  if {$master ne "NULL" && [$master isBlock]} {
    incr sram_sinks [llength $pins]
  } elseif {[regexp {^sg13g2_s?df} $ref]} {
    incr register_sinks [llength $pins]
  } elseif {$ref eq $diode_cell} {
    # Antenna repair may put a diode on a tree net. Its pin is read like any other.
    incr diode_sinks [llength $pins]
  } else {
    lappend other_sinks {*}[lmap pin $pins {get_full_name $pin}]
  }
}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
if {$register_sinks != $register_pins || $sram_sinks != $srams} {
  fail "the tree reaches $register_sinks of $register_pins register clock pins and $sram_sinks of $srams SRAM clock pins"
}
if {[llength $other_sinks]} {
  fail "the clock reaches pins that are neither registers nor SRAM clocks: [lrange $other_sinks 0 4]"
}

# SLEWS
set report [open $out/clock_slew_$mode.txt w]
puts $report "mode $mode, parasitics: $parasitics"
puts $report [format "limit %.3f ns (set_max_transition -clock_path)" $limit]
puts $report "tree: [dict get $cells buffer] buffers, [dict get $cells gate] clock gates,\
  $register_sinks register clock pins, $sram_sinks SRAM clock pins, [llength $tree_pins] pins"
puts $report [format "%-6s %-7s %9s %6s  %s" mode corner "worst ns" over "worst pin"]
set failed 0
set overs {}
foreach corner [dict keys $corner_libs] {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [scene_slew $pin $scene]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      lappend overs [list $corner [get_full_name $pin] $slew]
    }
  }
  puts $report [format "%-6s %-7s %9.3f %6d  %s" $mode $corner $worst $over $worst_pin]
  set detail [format "worst %.3f ns at %s, %d of %d pins over %.3f ns" $worst $worst_pin $over [llength $tree_pins] $limit]
  puts "[expr {$over ? "FAIL" : "PASS"}] clock-slew $mode $corner: $detail"
  if {$over} {
    set failed 1
  }
}
foreach entry [lrange [lsort -real -decreasing -index 2 $overs] 0 19] {
  puts $report [format "OVER %-5s %.3f ns %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
close $report
exit $failed
