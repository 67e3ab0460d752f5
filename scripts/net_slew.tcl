# Worst slow-corner pin transition of every signal net, with the net's pins and
# their cells' masters and places, one net a line. Used to measure how much a
# route moves the nets that an ECO round did not touch (slew_disturbance.py).
set stage net_slew
set reports [file dirname $::env(NET_SLEW_OUT)]
source flow/common.tcl
read_db $::env(NET_SLEW_DB)
read_libraries slow
source $rc_script
set ::clock_tree_built 1
read_constraints $::env(NET_SLEW_SDC)
read_spef -corner slow [corner_spef $::env(NET_SLEW_SPEF) slow]
set block [ord::get_db_block]

set out [open $::env(NET_SLEW_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lappend pins "$name [[$inst getMaster] getName] [join [$inst getLocation] ,]"
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      error "pin $name not found in the timing graph"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
    set worst [expr {max($worst, [get_property [get_ports [$bterm getName]] slew_max])}]
  }
  puts $out "[$net getName]\t$worst\t[join [lsort $pins] |]"
}
close $out
