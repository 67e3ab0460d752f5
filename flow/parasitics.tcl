# PARASITIC CORNERS
# Sign-off extracts the layout once and scales that extraction's capacitance by
# corner. The flow does the same, so that its repairs see sign-off's loads.
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}

# A copy of an extracted SPEF with the corner's capacitance scale in its C_UNIT.
proc corner_spef {spef corner} {
  global rc_corner_scale
  set scale [dict get $rc_corner_scale $corner]
  set copy [file rootname $spef]_$corner.spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text "*C_UNIT $scale PF" text]} {
    error "$spef: no C_UNIT line of 1 PF"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc read_corner_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
