# Writes what revision B must keep of revision A and [frozen] cannot name: the
# grid's Metal5 straps, the SRAM places and the scan chain order.
set check revb-frozen
source scripts/check_common.tcl

set db [input CHECK_DB]
set out [input FROZEN_PRINT]
if {![file isfile $db]} {
  fail "no database $db"
}
read_db $db
set block [ord::get_db_block]
set channel [open $out w]

# METAL5 STRAPS
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box [lsort $boxes] {
    puts $channel "strap [$net getName] $box"
    incr straps
  }
}

# SRAM PLACES
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $channel "sram [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  incr srams
}

# SCAN CHAINS
set flops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set end ""
  while {$end eq ""} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      fail "chain $chain breaks or forks after [llength $order] flops ([llength $links] links)"
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend order [$object getName]
    set net [[$object findITerm Q] getNet]
    if {[llength $order] > 100000} {
      fail "chain $chain does not end"
    }
  }
  puts $channel "chain $chain [llength $order] $end"
  foreach name $order {
    puts $channel "link $chain $name"
  }
  incr flops [llength $order]
}
close $channel
puts "INFO $check: $straps Metal5 straps, $srams SRAMs, $flops flops in $scan_chains chains written to $out"
