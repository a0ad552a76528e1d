source [file join [file dirname [info script]] open_scenes.tcl]

open_stage 6_detail_place

set block [ord::get_db_block]
set db [ord::get_db]

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins leave their nets while the tree is built, or the tree builder clocks them early on a macro tree
# of their own. A pin behind a clock gate of its own is held by the gate's clock pin instead.
set held_pins {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      dict lappend gates [$driver getName] $iterm
      continue
    }
    set others 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    lappend held_pins [list $iterm [$net getName]]
  }
}
foreach held $held_pins {
  [lindex $held 0] disconnect
}
# A gate of several macros (the loopback write clocks) stays a sink of the tree and drives their pins itself, as in
# release 1.1: hung one level up beside one of them, it clocked both 26 to 40 ps after the clk_lb registers and over
# the insertion limit.
set held_gates {}
dict for {name pins} $gates {
  if {[llength $pins] > 1} {
    continue
  }
  set clock_pin [[$block findInst $name] findITerm CLK]
  lappend held_gates [list $clock_pin [[$clock_pin getNet] getName] $pins]
  $clock_pin disconnect
}
puts "clock tree: [llength $held_pins] SRAM clock pins and [llength $held_gates] SRAM clock gates taken off the tree"

# The placer pulls each clock mux towards the scan clock and test_mode pins in the north, so that the tree's root
# stands far from its port and the tree builder buffers the way there. Each mux is set beside its clock pin instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
foreach clock $mux_clocks {
  set bterm [$block findBTerm $clock]
  set mux [[lindex [[$bterm getNet] getITerms] 0] getInst]
  lassign [centre $bterm] x y
  set width [[$mux getMaster] getWidth]
  if {$y <= [$core yMin]} {
    set y [expr {[$core yMin] + $row_step}]
  } elseif {$y >= [$core yMax]} {
    set y [expr {[$core yMax] - 2 * $row_step}]
  } elseif {$x <= [$core xMin]} {
    set x [expr {[$core xMin] + $width}]
  } else {
    set x [expr {[$core xMax] - 2 * $width}]
  }
  set x [expr {[$core xMin] + $site_step * (($x - $width / 2 - [$core xMin]) / $site_step)}]
  set y [expr {[$core yMin] + $row_step * (($y - [$core yMin]) / $row_step)}]
  lassign [centre $mux] old_x old_y
  $mux setLocation $x $y
  puts [format "clock tree: %s mux %s moved %.1f um to its pin" $clock [$mux getName] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# leaf nets of a tree, and the register on them nearest an SRAM clock pin
proc leaf_nets {net} {
  set leaves {}
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set leaves [concat $leaves [leaf_nets [[$inst findITerm Y] getNet]]]
    } else {
      set drives_sinks 1
    }
  }
  if {$drives_sinks} {
    lappend leaves $net
  }
  return $leaves
}

# each clock buffer that drives a sink, with the number of buffers from the root to it
proc leaf_depths {net depth} {
  set found {}
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set found [concat $found [leaf_depths [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } else {
      set drives_sinks 1
    }
  }
  set driver [$net getFirstDriverInst]
  if {$drives_sinks && $driver ne "NULL" && $driver ne "" && [is_clock_buffer $driver]} {
    lappend found $driver [expr {$depth - 1}]
  }
  return $found
}

set macro_buffers 0
foreach held $held_pins {
  lassign $held iterm net_name
  set root [$block findNet $net_name]
  lassign [centre $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    foreach load [$leaf getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [centre $load] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best_distance <= $macro_clock_reach * $dbu} {
    $iterm connect $best
    puts [format "clock tree: %s/%s on %s, %.1f um from a register on it" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    continue
  }

  # With no register in reach, the pin gets a buffer of its own beside it, fed from the net of the nearest leaf
  # buffer at the tree's usual leaf depth. The long wire then lies ahead of a buffer of the same level as that
  # leaf, and the macro is clocked about as the leaf's registers are. A leaf nearer the root would clock it early.
  set depths [leaf_depths $root 1]
  set depth_count [dict create]
  foreach {driver depth} $depths {
    dict incr depth_count $depth
  }
  set usual_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
  set nearest ""
  set nearest_distance 0
  foreach {driver depth} $depths {
    if {$depth != $usual_depth} {
      continue
    }
    lassign [centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  $iterm connect [[$nearest findITerm A] getNet]
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set location [list [expr {double($pin_x) / $dbu + $outward * ($macro_halo + 1.0)}] [expr {double($pin_y) / $dbu}]]
  set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -load_pins $pin -buffer_cell $macro_clock_buffer -location $location \
    -buffer_name macro_clock_$macro_buffers -net_name macro_clock_${macro_buffers}_net
  incr macro_buffers
  puts [format "clock tree: %s/%s has its own buffer beside it, fed from %s at depth %d (%.1f um away); no register within %.1f um" \
    [$macro getName] [[$iterm getMTerm] getName] [[[$nearest findITerm A] getNet] getName] $usual_depth \
    [expr {$nearest_distance / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# Each SRAM clock gate takes the place of the pin's own buffer, which it then drives. Its clock pin goes one level up
# the tree from where that buffer would hang, so the gate's delay takes the place of a tree buffer's and the macro
# is clocked about as the registers of its leaf level are.
foreach held $held_gates {
  lassign $held clock_pin net_name pins
  set root [$block findNet $net_name]
  set gate [$clock_pin getInst]
  set first [lindex $pins 0]
  lassign [centre $first] pin_x pin_y
  set depths [leaf_depths $root 1]
  set depth_count [dict create]
  foreach {driver depth} $depths {
    dict incr depth_count $depth
  }
  set usual_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
  set nearest ""
  set nearest_distance 0
  foreach {driver depth} $depths {
    if {$depth != $usual_depth} {
      continue
    }
    lassign [centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set upper [$feed getFirstDriverInst]
  if {$upper ne "NULL" && $upper ne "" && [is_clock_buffer $upper]} {
    set feed [[$upper findITerm A] getNet]
  }
  $clock_pin connect $feed

  set macro [$first getInst]
  set box [$macro getBBox]
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set gate_x [expr {$pin_x + $outward * round(($macro_halo + 1.0) * $dbu)}]
  set gate_y [expr {[$core yMin] + $row_step * (($pin_y - [$core yMin]) / $row_step + 1)}]
  $gate setLocation [expr {[$core xMin] + $site_step * (($gate_x - [$core xMin]) / $site_step)}] $gate_y
  foreach iterm $pins {
    set macro [$iterm getInst]
    lassign [centre $iterm] x y
    set box [$macro getBBox]
    set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    set location [list [expr {double($x) / $dbu + $outward * ($macro_halo + 1.0)}] [expr {double($y) / $dbu}]]
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -load_pins $pin -buffer_cell $macro_clock_buffer -location $location \
      -buffer_name macro_clock_$macro_buffers -net_name macro_clock_${macro_buffers}_net
    incr macro_buffers
  }
  puts [format "clock tree: gate %s for %d SRAM clock pins hangs on %s, above the depth-%d buffer %.1f um away" \
    [$gate getName] [llength $pins] [$feed getName] $usual_depth [expr {$nearest_distance / double($dbu)}]]
}

# a clock net whose sinks hang straight on a gate or a mux (a small clock that got no tree) gets one buffer
set lone 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || $driver eq "" || [is_clock_buffer $driver]} {
    continue
  }
  # a spare flop's clock pin on a tie of its own is no clock
  if {[string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || $sinks != [llength [$net getITerms]] - 1} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
    -buffer_name clock_leaf_$lone -net_name clock_leaf_${lone}_net
  puts "clock tree: [$net getName] had $sinks sinks on [[$driver getMaster] getName], now buffered"
  incr lone
}

# clk_lb is delayed at its root until its mean insertion is within the aim of clk_dp's, at the slow corner
set ::clock_tree_built 1
estimate_parasitics -placement
lassign $clock_pair leading following
proc root_net {clock} {
  # the port's net feeds the clock mux, whose output is the root of the tree
  set port_net [[$::block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && $output ne ""} {
      return [$output getNet]
    }
  }
  error "clock tree: no mux behind $clock"
}
set slow_scene [lindex $timing_modes 0]_[lindex $repair_corners 0]
set leading_latency [mean_clock_arrival $leading $slow_scene]
set following_latency [mean_clock_arrival $following $slow_scene]
puts [format "clock tree: mean insertion %s %.1f ps, %s %.1f ps" $leading $leading_latency $following \
  $following_latency]
if {![info exists clock_mean_aims]} {
  set added 0
  while {abs($leading_latency - $following_latency) > $clock_pair_aim && $added < $clock_delay_buffers_max} {
    set early [expr {$following_latency < $leading_latency ? $following : $leading}]
    set net [root_net $early]
    insert_buffer -net [$net getName] -buffer_cell $clock_delay_buffer \
      -buffer_name clock_delay_${early}_$added -net_name clock_delay_${early}_${added}_net
    incr added
    estimate_parasitics -placement
    if {$early eq $following} {
      set following_latency [mean_clock_arrival $following $slow_scene]
    } else {
      set leading_latency [mean_clock_arrival $leading $slow_scene]
    }
    puts [format "clock tree: %d delay buffers, %s %.1f ps, %s %.1f ps" $added $leading $leading_latency \
      $following $following_latency]
  }
} else {
  # Each clock's mean arrival at the slow corner is brought to its aim by the delay at its root. The buffers from
  # the mux to the first branch of a functional clock take the size whose mean lies nearest the aim. scan_clk's own
  # tree ahead of the muxes, which the tree builder balances for nothing, becomes one buffer at the muxes' centre,
  # sized the same way. Delay buffers follow while the mean is early, each kept only if it brings the mean nearer,
  # and the root is sized again last. A tree that still lands late is reported.
  proc size_root {clock scene aim cells} {
    set best [list [expr {abs([mean_clock_arrival $clock $scene] - $aim)}] \
      [get_property [get_cells [lindex $cells 0]] ref_name]]
    foreach master $::clock_root_sizes {
      foreach name $cells {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      estimate_parasitics -placement
      set trial [mean_clock_arrival $clock $scene]
      if {abs($trial - $aim) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $aim)}] $master]
      }
    }
    foreach name $cells {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $best 1]] 0]
    }
    estimate_parasitics -placement
    return [lindex $best 1]
  }
  proc unbuffer {name} {
    set inst [$::block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  foreach {clock aim} $clock_mean_aims {
    set mode [expr {$clock eq "scan_clk" ? "shift" : "func"}]
    set scene ${mode}_[lindex $repair_corners 0]
    set_mode [expr {$mode_per_corner ? $scene : $mode}]
    set port_net [[$block findBTerm $clock] getNet]
    set mean [mean_clock_arrival $clock $scene]
    puts [format "clock tree: %s mean %.1f ps against its aim of %.1f ps" $clock $mean $aim]

    set root_cells {}
    set front [list $port_net]
    while {[llength $front]} {
      set front_net [lindex $front 0]
      set front [lrange $front 1 end]
      set loads [lmap iterm [$front_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {$clock ne "scan_clk" && [llength $loads] != 1} {
        continue
      }
      foreach inst $loads {
        set output [$inst findITerm Y]
        if {[is_clock_buffer $inst]} {
          lappend root_cells [$inst getName]
          lappend front [$output getNet]
        } elseif {$clock ne "scan_clk" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          # through the clock mux to the root of the tree behind it
          lappend front [$output getNet]
        }
      }
    }

    if {$clock eq "scan_clk" && [llength $root_cells]} {
      foreach name $root_cells {
        unbuffer $name
      }
      set sum_x 0
      set sum_y 0
      set muxes [lmap iterm [$port_net getITerms] {$iterm getInst}]
      foreach mux $muxes {
        lassign [centre $mux] x y
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {double($sum_x) / [llength $muxes] / $dbu}] \
        [expr {double($sum_y) / [llength $muxes] / $dbu}]]
      set root_cells [list [get_full_name [insert_buffer -net [$port_net getName] -buffer_cell $clock_root_buffer \
        -location $location -buffer_name scan_clk_root -net_name scan_clk_root_net]]]
      estimate_parasitics -placement
      puts [format "clock tree: scan_clk tree ahead of %d muxes made one buffer, mean %.1f ps" [llength $muxes] \
        [mean_clock_arrival $clock $scene]]
    }
    if {[llength $root_cells]} {
      set master [size_root $clock $scene $aim $root_cells]
      set mean [mean_clock_arrival $clock $scene]
      puts [format "clock tree: %s root of %d buffers as %s, mean %.1f ps" $clock [llength $root_cells] $master $mean]
    }

    set net [expr {$clock eq "scan_clk" ? $port_net : [root_net $clock]}]
    set added 0
    set delay_cells {}
    while {$aim - $mean > $clock_aim_tolerance && $added < $clock_delay_buffers_max} {
      set name [get_full_name [insert_buffer -net [$net getName] -buffer_cell $clock_delay_buffer \
        -buffer_name clock_delay_${clock}_$added -net_name clock_delay_${clock}_${added}_net]]
      estimate_parasitics -placement
      set best [list [expr {abs([mean_clock_arrival $clock $scene] - $aim)}] $clock_delay_buffer]
      foreach master $clock_delay_sizes {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        estimate_parasitics -placement
        set trial [mean_clock_arrival $clock $scene]
        if {abs($trial - $aim) < [lindex $best 0]} {
          set best [list [expr {abs($trial - $aim)}] $master]
        }
      }
      if {[lindex $best 0] >= abs($mean - $aim)} {
        unbuffer $name
        estimate_parasitics -placement
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $best 1]] 0]
      estimate_parasitics -placement
      lappend delay_cells $name
      incr added
      set mean [mean_clock_arrival $clock $scene]
      puts [format "clock tree: %s delay buffer %d (%s), mean %.1f ps" $clock $added [lindex $best 1] $mean]
    }
    if {$added > 0 && [llength $root_cells]} {
      set master [size_root $clock $scene $aim $root_cells]
      set mean [mean_clock_arrival $clock $scene]
      puts [format "clock tree: %s root sized again as %s, mean %.1f ps" $clock $master $mean]
    }
    # each delay buffer sized again in turn, for the steps between whole buffers
    if {abs($mean - $aim) > $clock_aim_tolerance} {
      foreach name $delay_cells {
        set best [list [expr {abs($mean - $aim)}] [get_property [get_cells $name] ref_name]]
        foreach master $clock_delay_sizes {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          estimate_parasitics -placement
          set trial [mean_clock_arrival $clock $scene]
          if {abs($trial - $aim) < [lindex $best 0]} {
            set best [list [expr {abs($trial - $aim)}] $master]
          }
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $best 1]] 0]
        estimate_parasitics -placement
        set mean [mean_clock_arrival $clock $scene]
      }
      puts [format "clock tree: %s delay buffers sized again, mean %.1f ps" $clock $mean]
    }
    if {abs($mean - $aim) > $clock_aim_tolerance} {
      puts [format "clock tree: %s lands %+.1f ps from its aim" $clock [expr {$mean - $aim}]]
    }
  }
  set_mode [lindex [dict keys $constraint_modes] 0]
}
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_scenes clock_tree
report_cells clock_tree

save_stage 7_clock_tree
