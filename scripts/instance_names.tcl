set check instance-names
source scripts/check_common.tcl

set db [input CHECK_DB]
set out [input NAMES_OUT]
if {![file isfile $db]} {
  fail "no database $db"
}
read_db $db
set channel [open $out w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [$inst getName]
  incr count
}
close $channel
if {$count == 0} {
  fail "$db holds no instance"
}
puts "INFO $check: $count instances of $db written to $out"
