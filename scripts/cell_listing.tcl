set check cell-listing
source scripts/check_common.tcl

set db [input CHECK_DB]
set out [input LISTING_OUT]
if {![file isfile $db]} {
  fail "no database $db"
}
read_db $db
set block [ord::get_db_block]

# INSTANCES AND SIGNAL PINS
# Names lose the database's escapes (u_lane0.p8_found[0]_reg), as in the
# netlist and the timing reports.
set channel [open $out w]
puts $channel "units [$block getDbUnitsPerMicron]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  puts $channel [format "cell %s %s %s %d %d %s %s %.4f" $name [$master getName] [$master getType] $x $y \
    [$inst getOrient] [$inst getPlacementStatus] [master_area $master]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $channel "pin $name [[$iterm getMTerm] getName] [$iterm getIoType] [string map {\\ {}} [$net getName]]"
  }
  incr count
}
puts $channel "end $count"
close $channel
if {$count == 0} {
  fail "$db holds no instance"
}
puts "INFO $check: $count instances of $db written to $out"
