set stage floorplan
source flow/common.tcl

# READ
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries $flow_corners
read_verilog $results/synth.v
link_design ssm
read_constraints $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

step read

# The few buffers that synthesis left on feed-throughs; placement buffers anew.
remove_buffers

# TIE CELLS
# Every flop's unused RESET_B needs a logic one, since the kit has no flop
# without it. One tie cell serves up to tie_fanout cells, taken in name order
# so that the bits of one register share it.
proc share_ties {cell port} {
  global block dbu tie_fanout tie_span
  set master [[ord::get_db] findMaster $cell]
  set cell_loads {}
  set macro_loads {}
  set port_loads {}
  set ties [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master ? $inst : [continue]}}]
  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $tie} continue
      if {[[$load getMaster] isBlock]} {
        lappend macro_loads [list [$load getName] [[[$iterm getMTerm] getBBox] xCenter] $iterm]
      } else {
        lappend cell_loads [list [$load getName] $iterm]
      }
      $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
      lappend port_loads $bterm
      $bterm disconnect
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  # A port (scan_out before stitching) keeps a tie of its own. Macro pins
  # share one along the pin edge, within tie_span of the first.
  set groups [lmap bterm $port_loads {list $bterm}]
  set group {}
  set group_macro ""
  set group_x 0
  foreach load [lsort -index 0 [lsort -index 1 -integer $macro_loads]] {
    lassign $load macro x iterm
    if {$macro ne $group_macro || [llength $group] == $tie_fanout || $x - $group_x > $tie_span * $dbu} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
      set group_macro $macro
      set group_x $x
    }
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set cell_loads [lsort -dictionary -index 0 $cell_loads]
  for {set first 0} {$first < [llength $cell_loads]} {incr first $tie_fanout} {
    lappend groups [lmap load [lrange $cell_loads $first [expr {$first + $tie_fanout - 1}]] {lindex $load 1}]
  }
  set index 0
  foreach group $groups {
    set tie [odb::dbInst_create $block $master ${cell}_$index]
    set net [odb::dbNet_create $block ${cell}_net_$index]
    [$tie findITerm $port] connect $net
    foreach load $group {
      $load connect $net
    }
    incr index
  }
  return $index
}

set tie_cells [expr {[share_ties sg13g2_tiehi L_HI] + [share_ties sg13g2_tielo L_LO]}]

# CORE SIZE
# Flops count at the area of their scan twins, since the swap comes before the
# first placement.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $track_pitch_x) * $track_pitch_x}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Every metal up to Metal5 on the cell grid (0.48 across, 0.42 along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal [join $signal_layers -]

# MACROS
# Each lane keeps an edge row of geometry banks against the south or north core
# edge, flush west, and an inner row across the lane's channel. Pins face the
# channel, so lane 0's edge row and lane 1's inner row are mirrored.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_lane(\d)\.u_(crv_table|geo_sl(\d))\.u_macro$} [$inst getName] -> lane kind bank]} {
    fail "macro [$inst getName] has no place in the floorplan"
  }
  dict set macros $lane [expr {$kind eq "crv_table" ? "crv" : $bank}] $inst
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc row_width {insts} {
  global macro_gap
  set width [expr {-$macro_gap}]
  foreach inst $insts {
    set width [expr {$width + [lindex [macro_size $inst] 0] + $macro_gap}]
  }
  return $width
}

set macro_sites {}
foreach lane {0 1} {
  set edge_row [lmap slot $edge_row_macros {dict get $macros $lane $slot}]
  set inner_row [lmap slot $inner_row_macros {dict get $macros $lane $slot}]
  set height [lindex [macro_size [lindex $edge_row 0]] 1]

  if {$lane == 0} {
    set edge_y $core_y0
    set edge_orient MX
    set inner_y [expr {$core_y0 + $height + $lane_channel}]
    set inner_orient [expr {$inner_row_faces eq "channel" ? "R0" : "MX"}]
  } else {
    set edge_y [expr {$core_y1 - $height}]
    set edge_orient R0
    set inner_y [expr {$core_y1 - 2 * $height - $lane_channel}]
    set inner_orient [expr {$inner_row_faces eq "channel" ? "MX" : "R0"}]
  }

  set x $core_x0
  foreach inst $edge_row {
    lappend macro_sites $inst $x $edge_y $edge_orient
    set x [expr {$x + [lindex [macro_size $inst] 0] + $macro_gap}]
  }

  # Inner row: flush east, centred, or split with its first macro flush west
  # and the rest flush east.
  set inner_x [expr {$core_x1 - [row_width $inner_row]}]
  if {$inner_row_align eq "centre"} {
    set inner_x [expr {($core_x0 + $core_x1 - [row_width $inner_row]) / 2}]
  }
  set x $inner_x
  foreach inst $inner_row {
    if {$inner_row_align eq "split" && $inst ne [lindex $inner_row 0]} {
      set x [expr {$core_x1 - [row_width [lrange $inner_row [lsearch $inner_row $inst] end]]}]
    } elseif {$inner_row_align eq "split"} {
      set x $core_x0
    }
    lappend macro_sites $inst $x $inner_y $inner_orient
    set x [expr {$x + [lindex [macro_size $inst] 0] + $macro_gap}]
  }
}

if {[llength $macro_sites] != 4 * [llength [dict values [dict get $macros 0]]] * 2} {
  fail "the macro rows leave out some of the macros"
}

# The SRAM pins sit off any 0.48 grid, so macros go exactly where asked, with
# their corners on the track grid. Rounding is down, which keeps east-flush ones inside.
foreach {inst x y orient} $macro_sites {
  set x [expr {floor($x / $track_pitch_x + 1e-6) * $track_pitch_x}]
  set y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard placement blockage around every macro, wider on the pin edge so that
# the pins can be reached, and no rows under the macros.
proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

foreach {inst x y orient} $macro_sites {
  lassign [macro_box $inst] x0 y0 x1 y1
  set below [expr {$orient eq "R0" ? $macro_halo_pin : $macro_halo_side}]
  set above [expr {$orient eq "MX" ? $macro_halo_pin : $macro_halo_side}]
  create_blockage -region [list \
    [expr {max($core_x0, $x0 - $macro_halo_side)}] [expr {max($core_y0, $y0 - $below)}] \
    [expr {min($core_x1, $x1 + $macro_halo_side)}] [expr {min($core_y1, $y1 + $above)}]]
}
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_side

# PINS
# Bands along each edge, from the macro rows: segment streams and the clock in
# the middle band on the west, tracks east of lane 0's edge row on the south,
# results at the east mouths of the lane channels, scan east of lane 1's edge row.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

proc place_band {names edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  set pitch [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location $location -pin_size {1.0 0.2} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $pin_layer_vertical -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

set bank_size [macro_size [dict get $macros 0 0]]
set lane_depth [expr {2 * [lindex $bank_size 1] + $lane_channel}]
set band_y0 [expr {$core_y0 + $lane_depth + $macro_halo_side}]
set band_y1 [expr {$core_y1 - $lane_depth - $macro_halo_side}]
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set quarter [expr {($band_y1 - $band_y0) / 4}]
set centre 15.0
place_band [ports {seg_sl0*}] west $band_y0 [expr {$band_y0 + $quarter}]
place_band [ports {seg_sl1*}] west [expr {$band_y0 + $quarter}] [expr {$band_mid - $centre}]
place_band [ports {seg_frame seg_tag*}] west [expr {$band_mid - $centre}] [expr {$band_mid - 1}]
place_band [ports {clk}] west [expr {$band_mid - 1}] [expr {$band_mid + 1}]
place_band [ports {seg_sl2*}] west [expr {$band_mid + $centre}] [expr {$band_y1 - $quarter}]
place_band [ports {seg_sl3*}] west [expr {$band_y1 - $quarter}] $band_y1

set edge_row_end [lindex [macro_box [dict get $macros 0 [lindex $edge_row_macros end]]] 2]
place_band [ports {rst_n trk0_valid trk0_data* trk1_valid trk1_data*}] south \
  [expr {$edge_row_end + $macro_halo_side}] [expr {$core_x1 - $macro_halo_side}]

set channel_y0 [expr {$core_y0 + [lindex $bank_size 1] + $macro_halo_pin}]
set channel_y1 [expr {$core_y0 + [lindex $bank_size 1] + $lane_channel - $macro_halo_pin}]
place_band [ports {res0_valid res0_data*}] east $channel_y0 $channel_y1
place_band [ports {res1_valid res1_data*}] east \
  [expr {$core_y1 + $core_y0 - $channel_y1}] [expr {$core_y1 + $core_y0 - $channel_y0}]

set edge_row_end [lindex [macro_box [dict get $macros 1 [lindex $edge_row_macros end]]] 2]
place_band [ports {scan_en scan_in* scan_out*}] north \
  [expr {$edge_row_end + $macro_halo_side}] [expr {$core_x1 - $macro_halo_side}]

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      fail "port [$bterm getName] has no place in the pin plan"
    }
  }
}

# SCAN FLOPS
# The swap must come before the power grid, because scan_replace fails on IHP once the grid exists.
scan_replace
set plain [lmap inst [$block getInsts] {expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
if {[llength $plain]} {
  fail "[llength $plain] flops kept no scan twin, [lindex $plain 0] first"
}

# REPORT
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set report [open $reports/floorplan.txt w]
puts $report [format "die_um          %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um         %.2f x %.2f" $core_width $core_height]
puts $report [format "aspect_ratio    %.3f" [expr {$core_width / $core_height}]]
puts $report [format "cell_area_um2   %.0f (estimated %.0f)" [expr {$placed_area - $macro_area}] $cell_area]
puts $report [format "macro_area_um2  %.0f" $macro_area]
puts $report [format "utilization     %.2f %%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
puts $report [format "instances       %d" [llength [$block getInsts]]]
puts $report [format "tie_cells       %d" $tie_cells]
puts $report [format "rows            %d" [llength [$block getRows]]]
puts $report [format "middle_band_um  %.2f to %.2f" $band_y0 $band_y1]
puts $report [format "lane_channel_um %.2f (pin edge to pin edge)" $lane_channel]
foreach {inst x y orient} $macro_sites {
  puts $report [format "macro           %-32s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] {*}[lrange [macro_box $inst] 0 1]]
}
close $report
puts [exec cat $reports/floorplan.txt]

write_db $results/2_floorplan.odb
step floorplan
