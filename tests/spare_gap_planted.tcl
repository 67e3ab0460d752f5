# Writes a copy of revision D's database without the spare group nearest the
# core's centre, its tie nets included, for make spare-count-fault.
set check spare-gap-plant
source scripts/check_common.tcl
read_db [input CHECK_DB]
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set best ""
set best_gap 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d{3})_sdfrbpq_1_0$} [$inst getName] -> number]} continue
  lassign [$inst getLocation] x y
  set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $gap < $best_gap} {
    set best $number
    set best_gap $gap
  }
}
if {$best eq ""} {
  fail "no spare register in the database"
}

set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_${best}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
foreach net [$block getNets] {
  if {[string match spare_${best}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "INFO $check: group $best taken out, $cells cells"
write_db [input PLANTED_DB]
