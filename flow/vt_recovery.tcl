proc cell_slack {cell} {
  set worst Inf
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc scene_slack {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return Inf
  }
  return [get_property $path slack]
}

proc scene_slacks {side} {
  return [lmap scene [scenes] {format "%s %.1f" $scene [scene_slack $scene $side]}]
}

# the twins differ only in their implant layers, so placement and routing stay as they are
proc swap_flavour {cell from to} {
  set twin [string map [list _ASAP7_75t_$from _ASAP7_75t_$to] [get_property $cell ref_name]]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
}

# cells on every path of a scene under its floor, and the cells that load the path's nets
proc cells_on_failing_paths {scene side floor} {
  set cells {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor -group_path_count 10000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $cells]
}

# SLVT cells go to LVT in bands of slack, most slack first, until the share is met. After each band the swapped cells
# on a path under the margin go back to SLVT and are not tried again.
proc recover_vt {share_max setup_margin hold_margin} {
  set start [clock milliseconds]

  # standard cells as report_cells counts them
  set cells 0
  set slvt 0
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {![string match *_ASAP7_75t_SL [$master getName]]} {
      continue
    }
    incr slvt
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} [$master getName]]
    if {[$inst isDoNotTouch] || [[ord::get_db] findMaster $twin] eq "NULL"
        || [get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    # the clock network keeps its cells, so that the tree's arrivals stay as built
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend candidates $cell
    }
  }
  set slvt_max [expr {int(floor($share_max * $cells / 100.0))}]

  # a scene already under a margin may not get worse
  set floors [dict create]
  foreach scene [scenes] {
    dict set floors $scene max [expr {min($setup_margin, [scene_slack $scene max])}]
    dict set floors $scene min [expr {min($hold_margin, [scene_slack $scene min])}]
  }
  set slew_misses [sta::max_slew_violation_count]
  puts [format "vt_recovery: %d of %d cells SLVT (%.1f%%), %d may change, at most %d allowed" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [llength $candidates] $slvt_max]

  set pass 0
  foreach band {150 100 75 60 50 40 30 20} {
    set need [expr {$slvt - $slvt_max}]
    if {$need <= 0 || [llength $candidates] == 0} {
      break
    }
    incr pass

    # most slack first
    set ranked {}
    set rest {}
    foreach cell $candidates {
      set slack [cell_slack $cell]
      if {$slack >= $band} {
        lappend ranked [list $cell $slack]
      } else {
        lappend rest $cell
      }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set swapped [dict create]
    foreach entry [lrange $ranked 0 [expr {$need - 1}]] {
      set cell [lindex $entry 0]
      swap_flavour $cell SL L
      dict set swapped [get_full_name $cell] $cell
    }
    foreach entry [lrange $ranked $need end] {
      lappend rest [lindex $entry 0]
    }

    # Paths are checked against the setup margin first through the swapped cells' own pins, then at every
    # scene's floor, where a swapped cell can also fail a path by the load it puts on one of the path's nets.
    set reverted 0
    for {set round 0} {$round < 5} {incr round} {
      set back {}
      dict for {name cell} $swapped {
        if {[cell_slack $cell] < $setup_margin} {
          lappend back $name
        }
      }
      if {[llength $back] == 0} {
        dict for {scene sides} $floors {
          dict for {side floor} $sides {
            if {[scene_slack $scene $side] < $floor} {
              foreach name [cells_on_failing_paths $scene $side $floor] {
                if {[dict exists $swapped $name]} {
                  lappend back $name
                }
              }
            }
          }
        }
      }
      if {[llength $back] == 0} {
        break
      }
      foreach name [lsort -unique $back] {
        swap_flavour [dict get $swapped $name] L SL
        dict unset swapped $name
        incr reverted
      }
    }
    # LVT drives a little weaker: a pass that breaks a slew limit goes back whole and ends the recovery
    set slew_broken [expr {[sta::max_slew_violation_count] > $slew_misses}]
    if {$slew_broken} {
      dict for {name cell} $swapped {
        swap_flavour $cell L SL
        incr reverted
      }
      set swapped [dict create]
    }
    set slvt [expr {$slvt - [dict size $swapped]}]
    set candidates $rest

    puts [format "vt_recovery: pass %d, slack over %d ps: %d swapped, %d put back, SLVT %.1f%%, setup %s" \
      $pass $band [dict size $swapped] $reverted [expr {100.0 * $slvt / $cells}] [join [scene_slacks max] ", "]]
    if {$slew_broken} {
      puts "vt_recovery: pass $pass broke a slew limit and was put back"
      break
    }
  }

  # a failure left after the rounds stops the stage
  dict for {scene sides} $floors {
    dict for {side floor} $sides {
      set slack [scene_slack $scene $side]
      if {$slack < $floor} {
        error [format "vt_recovery: %s %s slack %.1f ps under its floor of %.1f ps" $scene \
          [expr {$side eq "max" ? "setup" : "hold"}] $slack $floor]
      }
    }
  }
  puts [format "vt_recovery: hold %s" [join [scene_slacks min] ", "]]
  puts [format "vt_recovery: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  report_cells vt_recovery
}
