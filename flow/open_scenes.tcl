source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# the slow corner's files are read first, so that pins and functions come from them
set corner_libraries [dict create]
set libraries_read {}
foreach timing_corner [setting TIMING_CORNERS $repair_corners] {
  set files {}
  foreach file $liberty_files {
    set file [string map [list _${corner}_ _${timing_corner}_] $file]
    if {$file ni $libraries_read} {
      read_liberty $file
      lappend libraries_read $file
    }
    lappend files $file
  }
  dict set corner_libraries $timing_corner $files
}

# One scene for each mode and corner, named func_SS and so on. A stage that repairs or reports timing sets
# mode_per_corner before it sources this file, and each scene then has a mode of its own, named as the scene: a mode
# counts the port budgets of all its scenes from one register, where sign-off takes each corner's own.
if {![info exists mode_per_corner]} {
  set mode_per_corner 0
}
set constraint_modes [dict create]
foreach mode $timing_modes {
  dict for {timing_corner files} $corner_libraries {
    set scene ${mode}_$timing_corner
    set scene_mode [expr {$mode_per_corner ? $scene : $mode}]
    set_mode $scene_mode
    define_scene $scene -mode $scene_mode -liberty $files
    dict set constraint_modes $scene_mode $mode
  }
}
set_mode [lindex [dict keys $constraint_modes] 0]

# hold repair to a margin; a tool's hook may replace it
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc mode_sdc {mode} {
  return [expr {$mode eq "func" ? $::sdc_file : $::shift_sdc_file}]
}

proc open_layout {name} {
  read_db [file join $::layout_dir $name.odb]
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

proc set_clocks_ideal {mode} {
  set_mode $mode
  set clocks [all_clocks]
  if {[llength $clocks] > 0} {
    unset_propagated_clock $clocks
  }
}

# Behind the tree the SDC is read with ::clock_tree_built set, so that clocks are propagated and each port budget
# counts from the register whose clock arrival lies nearest the mean. The SDC picks that register from the timing at
# the moment it is read, over every scene whose mode has the clock. It is therefore read on the parasitics that the
# stage times with, and the other modes keep their clocks ideal meanwhile: an ideal clock reaches every register at
# once, so their scenes take no part in the choice. The parasitics are loaded again after the SDC, because a port
# load that it sets on nets already timed counts only from the next load.
proc read_constraints {tree_built {parasitics {}}} {
  set ::clock_tree_built $tree_built
  uplevel #0 $parasitics
  set modes [dict keys $::constraint_modes]
  if {$tree_built} {
    foreach mode $modes {
      set_clocks_ideal $mode
    }
  }
  set ::output_budgets [dict create]
  rename set_output_delay sdc_output_delay
  proc set_output_delay {args} {
    dict lappend ::output_budgets $::reading_mode $args
    uplevel 1 [list sdc_output_delay {*}$args]
  }
  foreach mode $modes {
    set ::reading_mode $mode
    read_sdc -mode $mode [mode_sdc [dict get $::constraint_modes $mode]]
    if {$tree_built} {
      set_clocks_ideal $mode
    }
  }
  rename set_output_delay {}
  rename sdc_output_delay set_output_delay
  if {$tree_built} {
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
  uplevel #0 $parasitics
  if {$tree_built && $::mode_per_corner} {
    restate_output_hold $modes
  }
}

# The neighbour's register is clocked at the mean arrival of the block's tree, and shares no part of it. The SDC
# names the register nearest that mean, whose late arrival the timer takes for an output's hold check, less the
# clock path that it shares with the launching register. Each output's minimum delay is therefore restated from the
# clock edge plus the mean arrival, as the hold report counts it (run record "DAC output hold").
proc restate_output_hold {modes} {
  foreach mode $modes {
    if {![dict exists $::output_budgets $mode]} {
      continue
    }
    set_mode $mode
    set means [dict create]
    foreach budget [dict get $::output_budgets $mode] {
      set clock ""
      set reference ""
      set sides {}
      set values {}
      for {set i 0} {$i < [llength $budget]} {incr i} {
        set word [lindex $budget $i]
        switch -glob -- $word {
          -clock { set clock [lindex $budget [incr i]] }
          -reference_pin { set reference [lindex $budget [incr i]] }
          -min - -max { lappend sides $word }
          default {
            if {[string match -* $word] && ![string is double -strict $word]} {
              error "output budget with $word cannot be restated: $budget"
            }
            lappend values $word
          }
        }
      }
      if {$reference eq "" || $sides eq "-max"} {
        continue
      }
      lassign $values delay ports
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock $mode]
      }
      set_output_delay -min [expr {$delay - [dict get $means $clock]}] -clock $clock $ports
    }
    dict for {clock mean} $means {
      puts [format "constraints: %s output hold counted from the mean arrival of %s, %.1f ps" $mode $clock $mean]
    }
  }
  set_mode [lindex $modes 0]
}

proc open_stage {name {tree_built 0}} {
  open_layout $name
  read_constraints $tree_built
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
}

proc scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# worst setup and hold slack, and setup TNS, of each scene
proc report_scenes {stage} {
  foreach scene [scenes] {
    set line [format "%s: %-9s" $stage $scene]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        append line [format "  %s none" [expr {$side eq "max" ? "setup" : "hold"}]]
        continue
      }
      append line [format "  %s %8.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts $line
  }
  # the timer's own sums are in seconds
  puts [format "%s: setup TNS %.1f ps, hold TNS %.1f ps" $stage \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

# hold buffers against the standard-cell area, SLVT share of the cells
proc report_cells {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]] || [$master getName] in $::hold_cells} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "%s: %d cells, SLVT %.1f%%, hold buffers %.2f%% of cell area" $stage $cells \
    [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $cell_area}]]
}

# markers in the router's violation report; a missing report is an error, never a clean route
proc count_violations {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set file [open $report]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
