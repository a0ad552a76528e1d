source [file join [file dirname [info script]] open.tcl]

read_verilog $netlist
link_design $top_module
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc scan_twin {master_name} {
  foreach {plain scan} $::scan_flop_map {
    if {[string match "${plain}_ASAP7_75t_*" $master_name]} {
      return ${scan}_ASAP7_75t_$::scan_vt
    }
  }
  return ""
}

# area as it stands after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# taps that the fixed outline's rows will need
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {[um [$tap_master_db getWidth]] * [um [$tap_master_db getHeight]]}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not whole rows and sites"
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2, taps %.1f um2" \
  $cell_area $macro_area $tap_total]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, die %.3f x %.3f um" $core_width $core_height \
  $rows $sites $die_x1 $die_y1]
puts [format "floorplan: starting utilization %.2f%%" \
  [expr {100 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks from the technology's pitches; M2 repeats the cell's own pattern in each row
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} {
    continue
  }
  set name [$layer getName]
  set pitch [um [$layer getPitch]]
  set offset [expr {[um [$layer getWidth]] / 2}]
  if {$name eq "M2"} {
    foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
      make_tracks M2 -x_pitch $pitch -x_offset $offset -y_pitch $row_height -y_offset $y_offset
    }
  } else {
    make_tracks $name -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
  }
}

# macros by master; each list is sorted by name so that banks of one tap stay together
proc macros_of {master_name} {
  set found [dict create]
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# pins lie on the west edge in R0; MY turns them east
proc put_macro {inst x y pins_face} {
  # place_macro moves the macro by up to half a track to align its pins, so keep the target inside the core
  set half_track 0.024
  set x [expr {min(max($x, $::core_x0 + $half_track), $::core_x1 - $half_track - [lindex [macro_size $inst] 0])}]
  set y [expr {min(max($y, $::core_y0 + $half_track), $::core_y1 - $half_track - [lindex [macro_size $inst] 1])}]
  set orientation [expr {$pins_face eq "east" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set tables [macros_of fakeram7_64x28]
set reference [macros_of fakeram7_128x64]
set loopback [macros_of fakeregfile_128x64]
set covariance [macros_of fakeregfile_64x64]
set table_taps [expr {[llength $tables] / 2}]
if {[llength $tables] % 2 != 0 || $table_taps < 2 || $table_taps > 4 || [llength $reference] != 1 || [llength $loopback] != 2
    || [llength $covariance] != 2} {
  error "floorplan: expected two table macros a tap (2 to 4 taps), 1 reference, 2 loopback and 2 covariance macros"
}

# table band: set 0 of each tap in the west column, set 1 in the east, pin edges facing the central channel
set centre_x [expr {($core_x0 + $core_x1) / 2}]
lassign [macro_size [lindex $tables 0]] table_w table_h
set band_y [expr {$core_y0 + $table_band_bottom * $core_height}]
set west_x [expr {$centre_x - $table_channel_width / 2 - $table_w}]
set east_x [expr {$centre_x + $table_channel_width / 2}]
# The fakeram LEF puts rd_out[0] 0.048 um above the bottom edge and covers the macro with M4 obstruction, so an
# abutting stack leaves that pin closer to the lower macro than wide metal allows.
for {set tap 0} {$tap < $table_taps} {incr tap} {
  set y [expr {$band_y + $tap * ($table_h + $table_stack_gap)}]
  put_macro [lindex $tables [expr {2 * $tap}]] $west_x $y east
  put_macro [lindex $tables [expr {2 * $tap + 1}]] $east_x $y west
}

# north edge: loopback pair in the west, covariance pair in the east, reference capture in the centre
set x $core_x0
foreach inst $loopback {
  lassign [macro_size $inst] w h
  put_macro $inst $x [expr {$core_y1 - $h}] east
  set x [expr {$x + $w + $channel_width}]
}
set x $core_x1
foreach inst $covariance {
  lassign [macro_size $inst] w h
  put_macro $inst [expr {$x - $w}] [expr {$core_y1 - $h}] west
  set x [expr {$x - $w - $channel_width}]
}
lassign [macro_size $reference] w h
put_macro $reference [expr {$centre_x - $w / 2}] [expr {$core_y1 - $h}] west

# pins, in the order of the pin order file, spread over the free part of each edge
proc edge_intervals {edge} {
  set low [expr {$edge in {south north} ? $::core_x0 : $::core_y0}]
  set high [expr {$edge in {south north} ? $::core_x1 : $::core_y1}]
  set taken {}
  foreach inst $::macros {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set near 0.5
    switch $edge {
      south { if {$y0 - $::core_y0 < $near} { lappend taken [list $x0 $x1] } }
      north { if {$::core_y1 - $y1 < $near} { lappend taken [list $x0 $x1] } }
      west  { if {$x0 - $::core_x0 < $near} { lappend taken [list $y0 $y1] } }
      east  { if {$::core_x1 - $x1 < $near} { lappend taken [list $y0 $y1] } }
    }
  }
  set free {}
  set start $low
  foreach span [lsort -real -index 0 $taken] {
    lassign $span a b
    if {$a - $::macro_halo > $start} {
      lappend free [list $start [expr {$a - $::macro_halo}]]
    }
    set start [expr {max($start, $b + $::macro_halo)}]
  }
  if {$high > $start} {
    lappend free [list $start $high]
  }
  return $free
}

set edge_pins [dict create south {} west {} east {} north {}]
set pin_file [open $pin_order]
while {[gets $pin_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge pin
  dict lappend edge_pins $edge $pin
}
close $pin_file

foreach edge {south west east north} {
  set pins [dict get $edge_pins $edge]
  if {[llength $pins] == 0} {
    continue
  }
  set widest {0 0}
  foreach span [edge_intervals $edge] {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
      set widest $span
    }
  }
  lassign $widest low high
  set pitch [expr {($high - $low) / [llength $pins]}]
  if {$edge ne "south" && $pitch > $pin_pitch_max} {
    set pitch $pin_pitch_max
  }
  set start [expr {($low + $high) / 2 - $pitch * [llength $pins] / 2}]
  set layer [expr {$edge in {south north} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set track [um [[$tech findLayer $layer] getPitch]]
  set track_offset [expr {[um [[$tech findLayer $layer] getWidth]] / 2}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set along [expr {$track * round(($along - $track_offset) / $track) + $track_offset}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# taps in every row piece; the halo is the keep-out around each macro
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages over the channels between facing macros
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set ya0 [um [$box_a yMin]]
    set ya1 [um [$box_a yMax]]
    set yb0 [um [$box_b yMin]]
    set yb1 [um [$box_b yMax]]
    set xa0 [um [$box_a xMin]]
    set xa1 [um [$box_a xMax]]
    set xb0 [um [$box_b xMin]]
    set xb1 [um [$box_b xMax]]
    set y0 [expr {max($ya0, $yb0)}]
    set y1 [expr {min($ya1, $yb1)}]
    if {$y1 <= $y0} {
      continue
    }
    set x0 [expr {min($xa1, $xb1)}]
    set x1 [expr {max($xa0, $xb0)}]
    if {$x1 - $x0 > 0 && $x1 - $x0 < 1.5 * $channel_width} {
      create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
  }
}

save_stage 1_floorplan
