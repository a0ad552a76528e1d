set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# clusters keep out of the macros with their keep-out and out of the channels' soft blockages
set avoided {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoided [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoided [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# one cluster's cells in rows of at most spare_row_width, with a TIEHI beside the TIELO for a fix that needs a one
set members {}
foreach {master_name count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $master_name [string tolower [lindex [split $master_name _] 0]]_$index]
  }
}
lappend members [list $spare_tie_low tie_low] [list $spare_tie_high tie_high]

# With a tie for each input, every spare input gets a TIELO of its own beside its cell, so that a fix that takes one
# input reroutes no other pin's tie. The cluster's TIELO and TIEHI are then both left free for a fix that needs a
# constant.
set tie_each_input [expr {[info exists spare_tie_each_input] && $spare_tie_each_input}]
if {$tie_each_input} {
  set ties 0
  set cells $members
  set members {}
  foreach member [lrange $cells 0 end-2] {
    lassign $member master_name label
    lappend members $member
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "spare cells: no master $master_name"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        set pin ${label}_[string tolower [$mterm getName]]
        lappend members [list $spare_tie_low ${pin}_tie $pin]
        incr ties
      }
    }
  }
  lappend members {*}[lrange $cells end-1 end]
}
set offsets {}
set x 0.0
set row 0
set footprint_width 0.0
foreach member $members {
  set master [$db findMaster [lindex $member 0]]
  if {$master eq "NULL" || $master eq ""} {
    error "spare cells: no master [lindex $member 0]"
  }
  set width [um [$master getWidth]]
  if {$x > 0 && $x + $width > $spare_row_width} {
    set x 0.0
    incr row
  }
  lappend offsets [list $x [expr {$row * $row_height}]]
  set x [expr {$x + $width}]
  set footprint_width [expr {max($footprint_width, $x)}]
}
set footprint_height [expr {($row + 1) * $row_height}]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc footprint_free {x y} {
  set x0 [expr {$x - $::footprint_width / 2}]
  set y0 [expr {$y - $::footprint_height / 2}]
  set x1 [expr {$x + $::footprint_width / 2}]
  set y1 [expr {$y + $::footprint_height / 2}]
  if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
    return 0
  }
  foreach box $::avoided {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# one cluster at the centre of each grid cell; a centre in a keep-out moves to the nearest free point of its own
# cell, and a cell with none gets no cluster
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set step [expr {2 * $row_height}]
set centres {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_x0 [expr {$core_x0 + $column * $pitch_x}]
    set cell_y0 [expr {$core_y0 + $grid_row * $pitch_y}]
    set centre_x [expr {$cell_x0 + $pitch_x / 2}]
    set centre_y [expr {$cell_y0 + $pitch_y / 2}]
    if {[footprint_free $centre_x $centre_y]} {
      lappend centres [list $centre_x $centre_y]
      continue
    }
    set best ""
    for {set y [expr {$cell_y0 + $step / 2}]} {$y < $cell_y0 + $pitch_y} {set y [expr {$y + $step}]} {
      for {set x [expr {$cell_x0 + $step / 2}]} {$x < $cell_x0 + $pitch_x} {set x [expr {$x + $step}]} {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {($best eq "" || $distance < [lindex $best 0]) && [footprint_free $x $y]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best ne ""} {
      lappend centres [lrange $best 1 2]
    }
  }
}

# Every input is tied low, and gates and ties are dont_touch. The flops stay free, because the tree builder stops on
# a dont_touch flop, and their clock pins on the tie keep them off the clock trees.
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set spares {}
set spare_area 0.0
set cluster 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set left [expr {($centre_x - $footprint_width / 2 - $core_x0) * $dbu}]
  set bottom [expr {($centre_y - $footprint_height / 2 - $core_y0) * $dbu}]
  set origin_x [expr {[$core xMin] + $site_step * round($left / $site_step)}]
  set origin_y [expr {[$core yMin] + $row_step * round($bottom / $row_step)}]
  if {!$tie_each_input} {
    set low [odb::dbNet_create $block spare_${cluster}_low]
  }
  set tie_nets {}
  foreach member $members offset $offsets {
    lassign $member master_name label tied_pin
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$label]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$tie_each_input} {
        if {[$mterm getIoType] eq "INPUT"} {
          set net_name spare_${cluster}_${label}_[string tolower [$mterm getName]]_low
        } elseif {$tied_pin ne ""} {
          set net_name spare_${cluster}_${tied_pin}_low
        } else {
          continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL" || $net eq ""} {
          set net [odb::dbNet_create $block $net_name]
          lappend tie_nets $net
        }
        [$inst findITerm [$mterm getName]] connect $net
      } elseif {[$mterm getIoType] eq "INPUT" || $label eq "tie_low"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    lassign $offset offset_x offset_y
    $inst setLocation [expr {$origin_x + round($offset_x * $dbu)}] [expr {$origin_y + round($offset_y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {!$tie_each_input} {
    $low setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr cluster
}
global_connect

# legalized with the placed cells, then fixed, so that later stages build around them
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
puts [format "spare cells: %d clusters of %d cells on a %d x %d grid of %.2f x %.2f um, %.2f um2" $cluster \
  [llength $members] $columns $grid_rows $pitch_x $pitch_y $spare_area]
if {$tie_each_input} {
  puts [format "spare cells: %d ties, one on each spare input, %d a cluster" [expr {$ties * $cluster}] $ties]
}
