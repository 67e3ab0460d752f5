# Standard-cell area that the flow adds after synthesis, by kind and by unit.
# Run as: GROWTH_DB=... GROWTH_NETLIST=build/flow/synth.v GROWTH_OUT=... openroad -no_init -exit scripts/area_growth.tcl
source flow/settings.tcl

proc input {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL area-growth: $name is not set"
    exit 1
  }
  return $::env($name)
}
set db_path [input GROWTH_DB]
set netlist [input GROWTH_NETLIST]
set out [input GROWTH_OUT]
foreach path [list $db_path $netlist] {
  if {![file isfile $path]} {
    puts "FAIL area-growth: no file $path"
    exit 1
  }
}
read_db $db_path
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SYNTHESIZED CELLS
# Names are compared without escapes, since the database keeps a backslash
# before each bracket.
set start_master {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    if {[dict exists $scan_twins $master]} {
      set master [dict get $scan_twins $master]
    }
    dict set start_master [string map {\\ {}} $name] $master
  }
}
close $channel
if {[dict size $start_master] == 0} {
  puts "FAIL area-growth: no cells read from $netlist"
  exit 1
}

# UNIT OF AN INSTANCE
# A register, gate or macro keeps its path. A mapped gate or an added cell takes
# the unit that most of its neighbours on nets of up to 16 pins have, in rounds
# outward from the named cells.
set unit_by_inst [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z0-9]+)\.} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set unit_by_inst $inst $name
  }
}
for {set round 0} {$round < 12} {incr round} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $unit_by_inst $inst] || [[$inst getMaster] isBlock]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit_by_inst $other]} {
          dict incr votes [dict get $unit_by_inst $other]
        }
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[dict size $found] == 0} break
  set unit_by_inst [dict merge $unit_by_inst $found]
}
proc unit_of {inst} {
  global unit_by_inst
  return [expr {[dict exists $unit_by_inst $inst] ? [dict get $unit_by_inst $inst] : "top"}]
}

# CLASSIFICATION
set kinds {start resized clock_tree hold_buffers repair_buffers port_buffers ties diodes other}
set area [dict create]
set count [dict create]
set units {}
proc add {kind unit value} {
  global area count units
  dict incr count "$kind $unit"
  dict set area "$kind $unit" [expr {[dict exists $area "$kind $unit"] ? [dict get $area "$kind $unit"] + $value : $value}]
  if {$unit ni $units} {
    lappend units $unit
  }
}
set removed_area 0.0
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set unit [unit_of $inst]
  set cell_area [area_of $master]
  if {$type eq "CORE_ANTENNACELL"} {
    add diodes $unit $cell_area
  } elseif {[dict exists $start_master $name]} {
    dict set seen $name 1
    set first [area_of [$db findMaster [dict get $start_master $name]]]
    add start $unit $first
    if {[$master getName] ne [dict get $start_master $name]} {
      add resized $unit [expr {$cell_area - $first}]
    }
  } elseif {[regexp {^(clkbuf_|clock_|sram_clock_|delaybuf_|clkload)} $name]} {
    add clock_tree $unit $cell_area
  } elseif {[regexp {^hold} $name]} {
    add hold_buffers $unit $cell_area
  } elseif {[regexp {^(input|output)\d} $name]} {
    add port_buffers $unit $cell_area
  } elseif {[regexp {^(place|fanout|res|wire|load_slew|rebuffer|split|max_|gain|buffer|sram_pin_buffer|slew_buffer)} $name]} {
    add repair_buffers $unit $cell_area
  } elseif {[string match "sg13g2_tie*" [$master getName]]} {
    add ties $unit $cell_area
  } else {
    add other $unit $cell_area
  }
}
foreach {name master} $start_master {
  if {![dict exists $seen $name]} {
    set removed_area [expr {$removed_area + [area_of [$db findMaster $master]]}]
  }
}

# REPORT
set units [lsort $units]
set report [open $out w]
puts $report "database $db_path"
puts $report "netlist  $netlist"
puts $report [format "%-16s %8s %11s" kind cells area_um2]
set total 0.0
foreach kind $kinds {
  set kind_count 0
  set kind_area 0.0
  foreach unit $units {
    if {[dict exists $count "$kind $unit"]} {
      incr kind_count [dict get $count "$kind $unit"]
      set kind_area [expr {$kind_area + [dict get $area "$kind $unit"]}]
    }
  }
  set total [expr {$total + $kind_area}]
  puts $report [format "%-16s %8d %11.0f" $kind $kind_count $kind_area]
}
puts $report [format "%-16s %8s %11.0f" removed "" [expr {-$removed_area}]]
puts $report [format "%-16s %8s %11.0f" total "" $total]
puts $report ""
puts $report "area_um2 by unit (mapped gates and added cells by their neighbours)"
puts $report [format "%-10s%s" unit [join [lmap kind $kinds {format %15s $kind}] ""]]
foreach unit $units {
  set row [format "%-10s" $unit]
  foreach kind $kinds {
    set value [expr {[dict exists $area "$kind $unit"] ? [dict get $area "$kind $unit"] : 0}]
    append row [format " %14.0f" $value]
  }
  puts $report $row
}
close $report
puts [exec cat $out]
