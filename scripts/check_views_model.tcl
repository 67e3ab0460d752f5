source flow/settings.tcl

proc fail {message} {
  global corner
  puts "FAIL check-views model $corner: $message"
  exit 1
}

proc input {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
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
set lib [input CHECK_MODEL]
set early_lib [input CHECK_MODEL_EARLY none]
set slacks [input CHECK_SLACKS]
file mkdir [file dirname $slacks]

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

# LIBERTY MODELS
# A chip reads the late model with -max and the early one with -min. A model
# without an early file is read for both, as write_timing_model's own is.
set models [list $lib ssm_$corner]
if {$early_lib ne "none"} {
  lappend models $early_lib ssm_${corner}_early
}
foreach {file name} $models {
  if {![file isfile $file]} {
    fail "no model $file"
  }
  if {$early_lib eq "none"} {
    quietly "read_liberty $file" {read_liberty $file}
  } elseif {$name eq "ssm_$corner"} {
    quietly "read_liberty -max $file" {read_liberty -max $file}
  } else {
    quietly "read_liberty -min $file" {read_liberty -min $file}
  }
  set library [sta::find_liberty $name]
  if {$library eq "NULL"} {
    fail "$file holds no library $name"
  }
  set cells [get_lib_cells $name/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "ssm"} {
    fail "$file holds [llength $cells] cells ([get_name $cells]), not the one cell ssm"
  }
  set cell [$library find_liberty_cell ssm]
  set missing [lmap bit $bits {expr {[$cell find_liberty_port $bit] eq "NULL" ? $bit : [continue]}}]
  if {[llength $missing]} {
    fail "$file misses [llength $missing] of the netlist's [llength $bits] ports: [lrange $missing 0 9]"
  }
  puts "PASS check-views model $corner: $file reads clean, one cell ssm with all [llength $bits] ports"
}

# WRAPPER
# One instance of the model under ports of the same names, so the SDC applies unchanged.
set wrapper [file rootname $slacks]_top.v
set channel [open $wrapper w]
puts $channel "module ssm_top ([join $listed {, }]);"
dict for {name declaration} $declared {
  lassign $declaration direction range
  puts $channel "  $direction [string trim "$range $name"];"
}
puts $channel "  ssm block ([join [lmap name $listed {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
foreach kit_lib [dict get $corner_libs $corner] {
  read_liberty $kit_lib
}
quietly "link $wrapper" {
  read_verilog $wrapper
  link_design ssm_top
}

# CONSTRAINTS
# The clock tree is inside the model's arcs. The clock is propagated here
# without clock_tree_built, so the SDC counts the budgets from the edge at the
# clk port, as the flat run does. The driving cells are held back as there.
# The model carries the block's derates, so the SDC's are set to 1 on the
# instance, as the chip must do.
rename set_driving_cell sdc_driving_cell
set drives {}
proc set_driving_cell {args} {
  lappend ::drives $args
}
quietly "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0 [get_cells block]
}

# SLACK AT EVERY PORT
proc port_slack {port direction side transition} {
  set through [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
  set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return INF
  }
  return [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set channel [open $slacks w]
foreach drive {sharp sdc} {
  if {$drive eq "sdc"} {
    foreach command $drives {
      set ports [lmap port [lindex $command end] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
      sdc_driving_cell {*}[lrange $command 0 end-1] $ports
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    foreach {check side} {setup max hold min} {
      puts $channel "port $drive $name $direction $check [port_slack $port $direction $side rise] [port_slack $port $direction $side fall]"
    }
  }
}

# CLOCK TO OUTPUT
# The clock edge at clk is sharp, so the arrival at an output pin of the model is
# its table's delay at the port's load.
set clock_pin [sta::find_pin block/clk]
foreach value [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]] {
  if {abs($value) > 1e-6} {
    fail "the clock reaches block/clk at $value ns, not at 0"
  }
}
foreach port [all_outputs] {
  set pin [sta::find_pin block/[get_full_name $port]]
  set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    format %.5f [get_property $pin $property]
  }]
  puts $channel "arrival [get_full_name $port] $arrivals"
}

# CLOCK PIN
# The arrival at block/clk with the SDC's driving cell on clk, which the check
# compares with the flat block's registers.
foreach command $drives {
  set ports [lmap port [lindex $command end] {expr {[get_full_name $port] eq "clk" ? $port : [continue]}}]
  if {[llength $ports]} {
    sdc_driving_cell {*}[lrange $command 0 end-1] $ports
  }
}
puts $channel "clock [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]"
close $channel
