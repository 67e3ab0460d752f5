# Writes a copy of the placed database with res0_valid moved from the east edge
# to the west end of the north edge, for make check-floorplan-fault.
source flow/settings.tcl
read_db $results/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMin] / double($dbu) + 50.0}]
set y [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name res0_valid -layer $pin_layer_vertical -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
file mkdir $results/fault
write_db $results/fault/bad_pin.odb
