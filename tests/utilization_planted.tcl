# Writes a copy of the floorplan database with unplaced buffers worth one
# point of the core area added, for make utilization-fault.
read_db $::env(START_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set wanted [expr {0.01 * [$core dx] * [$core dy]}]
set added 0.0
set count 0
while {$added < $wanted} {
  incr count
  odb::dbInst_create $block $master planted_$count
  set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "%d buffers, %.0f um2 added" $count [expr {$added / $dbu / $dbu}]]
write_db $::env(PLANTED_DB)
