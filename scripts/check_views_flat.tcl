source scripts/check_common.tcl
set check "check-views flat"
set corner [input CHECK_CORNER]
set check "check-views flat $corner"
set results [input CHECK_RESULTS]
set sdc [input CHECK_SDC]
set out [input CHECK_OUT]
file mkdir $out

# ROUTED BLOCK AT ONE CORNER
foreach name {final.odb final.spef} {
  if {![file isfile $results/$name]} {
    fail "no $results/$name"
  }
}
set_thread_count [input CHECK_THREADS 1]
read_db $results/final.odb
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
# In a scope of its own, as its loop over the corners would overwrite $corner here.
apply {{script} {source $script}} $rc_script

# CONSTRAINTS
# The SDC is read without clock_tree_built, so that the port budgets count from
# the edge at clk as they do on the model, and the clock is propagated after it.
# Its driving cells are held back and applied below, and its derates are kept
# and written out for the model generator.
rename set_driving_cell sdc_driving_cell
rename set_timing_derate sdc_timing_derate
set drives {}
set derates {}
proc set_driving_cell {args} {
  lappend ::drives $args
}
proc set_timing_derate {args} {
  lappend ::derates $args
  sdc_timing_derate {*}$args
}
read_constraints $sdc
set_propagated_clock [all_clocks]
utl::teeStringBegin
read_spef -corner $corner [corner_spef $results/final.spef $corner]
set log [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log complaint]} {
  fail "$complaint"
}
if {![llength $derates]} {
  fail "$sdc sets no timing derate"
}
if {![llength $drives]} {
  fail "$sdc sets no driving cell"
}

# Applies the SDC's driving cells to the ports that pass the filter.
proc apply_drives {keep} {
  foreach command $::drives {
    set ports [lmap port [lindex $command end] {expr {[apply $keep [get_full_name $port]] ? $port : [continue]}}]
    if {[llength $ports]} {
      sdc_driving_cell {*}[lrange $command 0 end-1] $ports
    }
  }
}

proc register_clock {} {
  set latest 0.0
  set earliest 1e30
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  return [list $earliest $latest]
}

# SLACK AT EVERY PORT
# By check and by the transition at the port, first with a sharp edge at every
# input and then with the SDC's driving cells on the data inputs. The clock
# keeps its sharp edge in both, as the model's arcs assume.
proc port_slack {port direction side transition} {
  set through [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
  set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return INF
  }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set channel [open $out/flat_$corner.txt w]
foreach command $derates {
  puts $channel "derate $command"
}
foreach drive {sharp sdc} {
  if {$drive eq "sdc"} {
    apply_drives {{name} {expr {$name ne "clk"}}}
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $direction ni {input output}} continue
    foreach {check side} {setup max hold min} {
      puts $channel "port $drive $name $direction $check [port_slack $port $direction $side rise] [port_slack $port $direction $side fall]"
    }
  }
}

# PORT EDGES
# The largest transition that the SDC's driving cell gives at the first cells after a data input.
set edge 0.0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      fail "no timing pin for [[$iterm getInst] getName]"
    }
    set edge [expr {max($edge, [get_property $pin slew_max])}]
  }
}
puts $channel "edge $edge"

# CLOCK EDGE
# How much later the registers see their clock with the SDC's driving cell on clk
# than with the sharp edge of the comparison, for the integration notes.
lassign [register_clock] sharp_early sharp_late
apply_drives {{name} {expr {$name eq "clk"}}}
lassign [register_clock] driven_early driven_late
puts $channel "clock $sharp_early $sharp_late $driven_early $driven_late"
close $channel
puts "INFO flat $corner: register clock $sharp_early to $sharp_late ns with a sharp edge at clk,\
  $driven_early to $driven_late ns with the SDC's driving cell; port edge $edge ns"
