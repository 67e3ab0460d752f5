# Writes the core, the placement keep-outs and every placed cell of a database
# (fill, decap and diodes aside) for the spare grid and the spare count.
set check cell-places
source scripts/check_common.tcl

set db [input CHECK_DB]
set out [input PLACES_OUT]
if {![file isfile $db]} {
  fail "no database $db"
}
read_db $db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set channel [open $out w]
puts $channel "core [um [$block getCoreArea]]"
set site [[lindex [$block getRows] 0] getSite]
puts $channel "site [expr {[$site getWidth] / $dbu}] [expr {[$site getHeight] / $dbu}]"

# Size and input count of every core master, for the spare groups' area
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    puts $channel [format "master %s %.3f %.3f %d" [$master getName] [expr {[$master getWidth] / $dbu}] \
      [expr {[$master getHeight] / $dbu}] $inputs]
  }
}

set keepouts 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  puts $channel "keepout [um [$blockage getBBox]]"
  incr keepouts
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $channel "macro [$inst getName] [um [$inst getBBox]]"
  incr macros
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  puts $channel [format "cell %s %s %.3f %.3f %.4f" [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [master_area $master]]
  incr cells
}
# SPARE PINS
# Every signal pin of a spare and every net on them, with its driver and loads.
set spare_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $channel "pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] $name"
    if {$net ne "NULL"} {
      dict set spare_nets $name $net
    }
  }
}
dict for {name net} $spare_nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set drivers [concat $drivers [lmap bterm [$net getBTerms] {$bterm getName}]]
  puts $channel "net $name [expr {[llength $drivers] ? [join $drivers ,] : "-"}] $loads"
}
close $channel
if {$cells == 0 || $keepouts == 0} {
  fail "$db has $cells cells and $keepouts keep-outs"
}
puts "INFO $check: $cells cells, $keepouts keep-outs and $macros macros of $db written to $out"
