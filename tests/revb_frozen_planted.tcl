# Writes a copy of a database with one frozen object changed, for make
# revb-frozen-fault: a Metal5 strap removed, an SRAM moved by one row, or the
# scan data pins of two flops ten apart in chain 0 exchanged.
set check revb-frozen-plant
source scripts/check_common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
switch $::env(PLANT) {
  straps {
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
          odb::dbSBox_destroy $box
          break
        }
      }
      break
    }
  }
  srams {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 3780}]
        break
      }
    }
  }
  chains {
    set net [[$block findBTerm "scan_in\[0\]"] getNet]
    set flops {}
    while {[llength $flops] < 20} {
      set links [next_links $net]
      lassign [lindex $links 0] kind flop
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    set early [[lindex $flops 9] findITerm SCD]
    set late [[lindex $flops 19] findITerm SCD]
    set early_net [$early getNet]
    set late_net [$late getNet]
    $early disconnect
    $late disconnect
    $early connect $late_net
    $late connect $early_net
  }
}
write_db $::env(PLANTED_DB)
