# Placed cell area in the two lane regions and the middle band, against each
# region's free area, with the band's edges from the floorplan report.
# Run as: REGION_DB=... FLOORPLAN_REPORT=... openroad -no_init -exit scripts/region_density.tcl
foreach name {REGION_DB FLOORPLAN_REPORT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL regions: $name is not set or names no file"
    exit 1
  }
}
set channel [open $::env(FLOORPLAN_REPORT)]
if {![regexp -line {^middle_band_um\s+([0-9.]+) to ([0-9.]+)} [read $channel] -> band_y0 band_y1]} {
  puts "FAIL regions: no middle_band_um line in $::env(FLOORPLAN_REPORT)"
  exit 1
}
close $channel

read_db $::env(REGION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]

# AREAS BY REGION
# A cell belongs to the region that holds its centre. Fill is left out.
foreach region {lane0 band lane1} {
  set cells($region) 0.0
  set macros($region) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set region [expr {$y < $band_y0 ? "lane0" : ($y > $band_y1 ? "lane1" : "band")}]
  if {[$master isBlock]} {
    set macros($region) [expr {$macros($region) + $area}]
  } else {
    set cells($region) [expr {$cells($region) + $area}]
  }
}

puts [format "%-6s %8s %10s %10s %10s %8s" region height_um area_um2 macros_um2 cells_um2 density]
foreach {region y0 y1} [list lane0 $core_y0 $band_y0 band $band_y0 $band_y1 lane1 $band_y1 $core_y1] {
  set area [expr {$width * ($y1 - $y0)}]
  puts [format "%-6s %8.2f %10.0f %10.0f %10.0f %8.3f" $region [expr {$y1 - $y0}] $area $macros($region) $cells($region) \
    [expr {$cells($region) / ($area - $macros($region))}]]
}
