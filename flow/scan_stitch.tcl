set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {![llength $flops]} {
  fail "no scan flops to stitch"
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN ENABLE
set enable [port_net scan_en]
foreach flop $flops {
  [[lindex $flop 0] findITerm SCE] connect $enable
}

# CHAINS
# Chain k takes the k-th horizontal band from the south, with equal flop counts,
# and snakes through it in strips of four rows, starting at its east end.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {4 * 3.78 * $dbu}]
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chain_report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]

  set strips [dict create]
  foreach flop $band {
    dict lappend strips [expr {int([lindex $flop 2] / $strip)}] $flop
  }
  set order {}
  set westward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 1 [dict get $strips $key]]
    if {$westward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set westward [expr {!$westward}]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # The RTL ties the scan output low; the last flop takes the port over.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] ne "sg13g2_tielo" || [llength [$tied getITerms]] > 1} {
        fail "scan_out\[$chain\] is driven by more than its tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
    $port disconnect
    odb::dbNet_destroy $tied
  }
  $port connect $previous

  puts $chain_report "chain $chain: [llength $order] flops, scan_in\[$chain\] -> scan_out\[$chain\]"
  foreach flop $order {
    puts $chain_report "  [[lindex $flop 0] getName]"
  }
}
close $chain_report
puts "Stitched $total scan flops into $scan_chains chains."
