# Worst of rise and fall slew at a pin in one scene.
proc scene_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    error "no timing vertex at [get_full_name $pin]"
  }
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
  }
  return $worst
}

# Worst register clock pin slew in one scene, as {slew pin count_over}.
proc register_clock_slew {scene limit} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [scene_slew $pin [sta::find_scene $scene]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  return [list $worst $worst_pin $over]
}

# Nets of the clock tree, from the clock port through buffers and clock gates.
proc clock_tree_nets {} {
  global block cts_buffers clock_gate_cell
  set nets [list [$block findNet clk]]
  set tree {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in $cts_buffers || $master eq $clock_gate_cell} {
        set output [[$iterm getInst] findITerm [expr {$master eq $clock_gate_cell ? "GCLK" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $tree
}
