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
set ::clock_tree_built 1
read_constraints $sdc
utl::teeStringBegin
read_spef -corner $corner [corner_spef $results/final.spef $corner]
set log [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $log complaint]} {
  fail "$complaint"
}

# REFERENCE PIN
# The port budgets count from the clock arrival at one register, which the
# SDC picks. Its latency moves the model's slacks into the same frame.
set references {}
foreach line [constraint_lines {^set_(?:input|output)_delay .*-reference_pin.*$}] {
  if {![regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced bare]} {
    fail "reference pin not understood: $line"
  }
  dict set references $braced$bare 1
}
if {[dict size $references] != 1} {
  fail "expected one reference pin, found [dict size $references]"
}
set reference [lindex [dict keys $references] 0]
set reference_pin [sta::find_pin $reference]
if {$reference_pin eq "NULL"} {
  fail "no reference pin $reference"
}

# SLACK AT EVERY PORT
# Once with the SDC's derates and once without, because write_timing_model
# leaves them out of the model.
proc port_slack {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return INF
  }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set channel [open $out/flat_$corner.txt w]
foreach derated {1 0} {
  if {!$derated} {
    unset_timing_derate
  }
  set late [get_property $reference_pin arrival_max_rise]
  set early [get_property $reference_pin arrival_min_rise]
  puts $channel "reference $derated $reference $late $early"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $direction ni {input output}} continue
    puts $channel "port $derated $name $direction [port_slack $port $direction max] [port_slack $port $direction min]"
  }
  puts "INFO flat $corner derated $derated: reference $reference, latency $early to $late ns"
}

# CLOCK TREE EXTREMES
# The model's clock tree path arcs hold the same extremes with an ideal edge at
# clk. The split is the widest gap between a register's late and early clock.
set latest 0.0
set earliest 1e30
set split 0.0
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
  set split [expr {max($split, $late - $early)}]
}
puts $channel "tree $latest $earliest $split"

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
close $channel
puts "INFO flat $corner tree: latency $earliest to $latest ns, split $split ns; port edge $edge ns"
