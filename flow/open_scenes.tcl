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

# one scene for each mode and corner, named func_SS and so on
foreach mode $timing_modes {
  set_mode $mode
}
foreach mode $timing_modes {
  dict for {timing_corner files} $corner_libraries {
    define_scene ${mode}_$timing_corner -mode $mode -liberty $files
  }
}
set_mode [lindex $timing_modes 0]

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

# Behind the tree the SDC is read with ::clock_tree_built set, so that clocks are propagated and the port budgets
# count from the registers' mean clock arrival.
proc open_stage {name {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_db [file join $::layout_dir $name.odb]
  foreach mode $::timing_modes {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  set_mode [lindex $::timing_modes 0]
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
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
