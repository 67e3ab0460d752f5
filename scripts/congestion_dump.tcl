source flow/settings.tcl

proc fail {message} {
  puts "ERROR congestion dump: $message"
  exit 1
}

set db_file $::env(CONGESTION_DB)
set out_file $::env(CONGESTION_DUMP)
if {![file isfile $db_file]} {
  fail "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The global router keeps its last capacity and usage per gcell and layer in the
# block's gcell grid, which is written with the database.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$db_file has no gcell grid, so no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

set out [open $out_file w]
puts $out "source [file tail $db_file]"
puts $out "units $dbu"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# LAYERS
set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set total 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $bottom || $level > $top} continue
  set name [$layer getName]
  set adjustment 0.0
  if {[dict exists $route_layer_adjustments $name]} {
    set adjustment [dict get $route_layer_adjustments $name]
  }
  puts $out "layer $name [string tolower [$layer getDirection]] $adjustment"
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set values {}
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      lappend values $capacity [expr {int([$grid getUsage $layer $x $y])}]
      incr total $capacity
    }
    puts $out "row $y $values"
  }
}
close $out
if {$total == 0} {
  fail "$db_file holds a gcell grid without capacities"
}
puts "wrote $out_file, [llength $grid_x] x [llength $grid_y] gcells"
