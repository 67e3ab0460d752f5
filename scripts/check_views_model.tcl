source flow/settings.tcl

proc fail {message} {
  global corner
  puts "FAIL check-views model $corner: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Runs a command and fails on any warning or error it reports.
proc quietly {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "$what: $message"
  }
  if {[regexp -line {^.*(Warning|Error|STA-0366|STA-0471|not found).*$} $log complaint]} {
    fail "$what: $complaint"
  }
}

set corner [input CHECK_CORNER]
set views [input CHECK_VIEWS]
set sdc [input CHECK_SDC]
set out [input CHECK_OUT]
file mkdir $out

# NETLIST PORTS
set netlist $views/ssm.v
if {![file isfile $netlist]} {
  fail "no netlist $netlist"
}
set channel [open $netlist]
set header ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} break
  append header $line "\n"
}
close $channel
if {![regexp {module\s+ssm\s*\(([^)]*)\)\s*;} $header -> listed]} {
  fail "$netlist: no module ssm ahead of the first wire"
}
set listed [lmap name [split $listed ", \n"] {expr {$name eq "" ? [continue] : $name}}]
set declared {}
set bits {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $header] {
  dict set declared $name [list $direction [string trim $range]]
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  } else {
    lappend bits $name
  }
}
if {[lsort $listed] ne [lsort [dict keys $declared]]} {
  fail "$netlist: the port list and the declarations differ"
}

# LIBERTY MODEL
set lib $views/ssm_$corner.lib
if {![file isfile $lib]} {
  fail "no model $lib"
}
quietly "read_liberty $lib" {read_liberty $lib}
set library [sta::find_liberty ssm_$corner]
if {$library eq "NULL"} {
  fail "$lib holds no library ssm_$corner"
}
set cells [get_lib_cells ssm_$corner/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "ssm"} {
  fail "$lib holds [llength $cells] cells ([get_name $cells]), not the one cell ssm"
}
set cell [$library find_liberty_cell ssm]
set missing [lmap bit $bits {expr {[$cell find_liberty_port $bit] eq "NULL" ? $bit : [continue]}}]
if {[llength $missing]} {
  fail "$lib misses [llength $missing] of the netlist's [llength $bits] ports: [lrange $missing 0 9]"
}
puts "PASS check-views model $corner: $lib reads clean, one cell ssm with all [llength $bits] ports"

# WRAPPER
# One instance of the model under ports of the same names, so the SDC applies unchanged.
set wrapper $out/model_top_$corner.v
set channel [open $wrapper w]
puts $channel "module ssm_top ([join $listed {, }]);"
dict for {name declaration} $declared {
  lassign $declaration direction range
  puts $channel "  $direction [string trim "$range $name"];"
}
puts $channel "  ssm block ([join [lmap name $listed {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
quietly "link $wrapper" {
  read_verilog $wrapper
  link_design ssm_top
}

# CONSTRAINTS
# The clock tree is inside the model's arcs. The clock is propagated here
# without clock_tree_built, so the SDC counts the budgets from the edge at the
# clk port, and the comparison moves them to the flat reference register.
# write_timing_model leaves the derates out, so they are removed here as on the flat side.
quietly "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
unset_timing_derate

# SLACK AT EVERY PORT
proc port_slack {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return INF
  }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# The clock line is read after the slacks, once the timing is up to date.
set channel [open $out/model_$corner.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  puts $channel "port $name $direction [port_slack $port $direction max] [port_slack $port $direction min]"
}
set clock_pin [sta::find_pin block/clk]
puts $channel "clock [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]"
close $channel
