# Global route with a congestion report, returning the total overflow. A log
# without the router's overflow table stops the stage.
proc global_route_overflow {report args} {
  utl::teeStringBegin
  global_route -congestion_report_file $report -verbose {*}$args
  set log [utl::teeStringEnd]
  set overflow ""
  foreach {line horizontal vertical total} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log] {
    set overflow $total
  }
  if {$overflow eq ""} {
    fail "no overflow table in the global route's log"
  }
  return $overflow
}

# Detailed route and up to two rounds of antenna repair, returning router
# markers and antenna nets. Diodes added after detailed routing need room, so
# the fill is taken out around each repair. Further arguments go to every
# detailed_route.
proc detailed_route_with_antennas {drc_report antenna_report args} {
  global diode_cell antenna_ratio_margin filler_cells
  detailed_route -output_drc $drc_report -verbose 1 {*}$args
  step detailed_route

  foreach round {1 2} {
    if {![check_antennas]} break
    remove_fillers
    set repaired [repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin]
    filler_placement $filler_cells
    global_connect
    if {!$repaired} break
    detailed_route -output_drc $drc_report -verbose 1 {*}$args
    step antenna_round_$round
  }
  set antenna_nets [check_antennas -report_file $antenna_report]

  # An empty markers file means a clean route.
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return [list $markers $antenna_nets]
}
