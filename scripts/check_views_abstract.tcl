set check "check-views lef"
source scripts/check_common.tcl

set views [input CHECK_VIEWS]
set results [input CHECK_RESULTS]
set mode_sdcs [input CHECK_MODE_SDCS]
foreach name {ssm.lef ssm.v} {
  if {![file isfile $views/$name]} {
    fail "no $views/$name"
  }
}

# DIE OF THE ROUTED BLOCK
set def $results/final.def
if {![file isfile $def]} {
  fail "no $def"
}
set channel [open $def]
set die {}
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[string match COMPONENTS* $line]} break
}
close $channel
if {![llength $die] || ![info exists def_units]} {
  fail "no DIEAREA with units ahead of the components in $def"
}
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]

# NETLIST
set check "check-views netlist"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
utl::teeStringBegin
set failed [catch {
  read_verilog $views/ssm.v
  link_design ssm
} message]
set log [utl::teeStringEnd]
if {$failed || [regexp -line {^.*(WARNING|ERROR).*$} $log message]} {
  fail "$views/ssm.v does not link: $message"
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] [$bterm getIoType]
}
puts "PASS check-views netlist: $views/ssm.v links, [dict size $ports] ports"

# SDC OF EACH MODE
set check "check-views sdc"
foreach sdc $mode_sdcs {
  read_constraints $views/$sdc
}
puts "PASS check-views sdc: [join $mode_sdcs {, }] read on the netlist"

# ABSTRACT
set check "check-views lef"
utl::teeStringBegin
set failed [catch {read_lef $views/ssm.lef} message]
set log [utl::teeStringEnd]
if {$failed || [regexp -line {^.*(WARNING|ERROR).*$} $log message]} {
  fail "$views/ssm.lef: $message"
}
set master [[ord::get_db] findMaster ssm]
if {$master eq "NULL"} {
  fail "$views/ssm.lef has no macro ssm"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "macro is $width x $height um, die is $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
  fail "macro class is [$master getType], not BLOCK"
}

# PINS
set findings {}
set shaped 0
foreach {name direction} $ports {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend findings "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne $direction} {
    lappend findings "pin $name is [$mterm getIoType], the netlist port is $direction"
  }
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {$boxes} {
    incr shaped
  } else {
    lappend findings "pin $name has no shape"
  }
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {![llength [$mterm getMPins]]} {
      lappend findings "supply pin $name has no shape"
    }
    continue
  }
  if {![dict exists $ports $name]} {
    lappend findings "pin $name is not a netlist port"
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend findings "no supply pin $supply"
  }
}
if {[llength $findings]} {
  fail "[llength $findings] pin findings: [join [lrange $findings 0 9] {; }]"
}
puts "PASS check-views lef pins: all $shaped netlist ports with shapes, VDD and VSS"

# OBSTRUCTIONS
# Every routing layer the block draws on is blocked, and the layers left to the chip are free.
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set expected {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $forbidden_layers} {
    lappend expected [$layer getName]
  }
}
set missing [lmap layer $expected {expr {[dict exists $blocked $layer] ? [continue] : $layer}}]
set extra [lmap layer [dict keys $blocked] {expr {$layer in $expected ? [continue] : $layer}}]
if {[llength $missing] || [llength $extra]} {
  fail "obstructions miss {$missing} and cover {$extra}; expected {$expected}"
}
puts "PASS check-views lef: macro ssm $width x $height um, the die's size, obstructions on [join $expected {, }]"
