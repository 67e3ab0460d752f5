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

# Signal nets on any of the cells.
proc nets_of {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Ends an incremental global route that began before the repair, with the
# wires of the changed cells' nets taken out. The global router reroutes only
# the nets whose connections changed while it was open.
proc end_incremental_route {nets report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set overflow [global_route_overflow $report -end_incremental]
  if {$overflow > 0} {
    fail "global route overflow $overflow, congestion in $report"
  }
}

# Nets whose wire holds an extended point. The router's reading of such wires
# is where its off-grid jogs at SRAM pins and ports show (DRT-1010): all 72
# nets that it named on R16's ECO database are among them.
proc nets_with_extended_points {} {
  global block
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Detailed route of the nets without wires, returning router markers, antenna
# nets and the nets routed again for off-grid jogs. The router cannot read back
# its own off-grid jogs at SRAM pins and ports (DRT-1010) and stops when a kept
# net has one. Nets with extended points are taken out first, and any other
# that the router names is taken out after it stops. Both are routed again
# along the guides that they keep.
proc detailed_route_incremental {prefix} {
  global block filler_cells
  set jogged [nets_with_extended_points]
  puts "[llength $jogged] nets with extended points taken out, to be routed along their guides"
  foreach net $jogged {
    odb::dbWire_destroy [$net getWire]
  }
  set jog_nets [llength $jogged]
  filler_placement $filler_cells
  global_connect
  foreach attempt {1 2 3} {
    utl::teeStringBegin
    set failed [catch {detailed_route_with_antennas ${prefix}_drc.rpt ${prefix}_antennas.txt} result]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [list {*}$result $jog_nets]
    }
    set jogged {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [lsearch -exact $jogged $net] < 0} {
        lappend jogged $net
      }
    }
    if {![llength $jogged]} {
      fail "detailed route: $result"
    }
    puts "attempt $attempt: [llength $jogged] nets with off-grid jogs (DRT-1010) routed again"
    incr jog_nets [llength $jogged]
    foreach net $jogged {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  fail "detailed route still stops on off-grid jogs after three attempts"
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
