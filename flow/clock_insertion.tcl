# clock buffers that a branch may take, smallest first, and the most changes a clock
set clock_insertion_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_insertion_steps 6

# the SDC's late derate of cells and nets, which the clock tree check leaves out
set clock_insertion_late_derate 1.05

# The latest sinks of a clock are made earlier by larger buffers on the branches that they share, until the latest
# arrival at the slow corner lies within the level's target. Each sink's late arrival is read, as the clock tree
# check reads it: clk_dp enters its mux at two pins, and the later of its two ways there counts.
proc insertion_arrival {clock scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
    error "insertion trim: no rising arrival of $clock at $pin in $scene: $text"
  }
  return [expr {$late / $::clock_insertion_late_derate}]
}

proc insertion_latest {clock scene pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [insertion_arrival $clock $scene $pin])}]
  }
  return $latest
}

# the buffers between a sink and its clock's mux, nearest first
proc insertion_branch {pin} {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $term]
  set branch {}
  set driver [[$iterm getNet] getFirstDriverInst]
  while {$driver ne "NULL" && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend branch [$driver getName]
    set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
  }
  return $branch
}

proc trim_insertion {clock mode corner target sizes steps} {
  set scene ${mode}_$corner
  set_mode [expr {$::mode_per_corner ? $scene : $mode}]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    lappend arrivals [list $name [insertion_arrival $clock $scene $name]]
  }
  set arrivals [lsort -real -decreasing -index 1 $arrivals]
  set latest [lindex $arrivals 0 1]
  puts [format "insertion trim: %s latest %.1f ps at %s, target %.1f ps" $clock $latest [lindex $arrivals 0 0] $target]
  if {$latest <= $target} {
    return {}
  }

  # every sink near the target is watched, since a larger buffer loads its parent and slows its siblings
  set watched {}
  set counts [dict create]
  foreach entry $arrivals {
    lassign $entry name arrival
    if {$arrival > $target - 10.0} {
      lappend watched $name
    }
    if {$arrival > $target} {
      foreach buffer [insertion_branch $name] {
        dict incr counts $buffer
      }
    }
  }
  set candidates [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 11]

  set changed {}
  for {set step 0} {$step < $steps && $latest > $target} {incr step} {
    set best [list $latest "" ""]
    foreach {name count} $candidates {
      set original [get_property [get_cells $name] ref_name]
      set index [lsearch $sizes $original]
      if {$index < 0} {
        continue
      }
      set larger [lrange $sizes [expr {$index + 1}] end]
      foreach master $larger {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        set trial [insertion_latest $clock $scene $watched]
        if {$trial < [lindex $best 0]} {
          set best [list $trial $name $master]
        }
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
    }
    lassign $best trial name master
    if {$name eq "" || $latest - $trial < 0.3} {
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    lappend changed $name
    set latest $trial
    puts [format "insertion trim: %s %s as %s, latest %.1f ps" $clock $name $master $latest]
  }
  if {$latest > $target} {
    puts [format "insertion trim: %s stays at %.1f ps, over its target of %.1f ps" $clock $latest $target]
  }
  set_mode [lindex [dict keys $::constraint_modes] 0]
  return $changed
}
