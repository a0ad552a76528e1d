source [file join [file dirname [info script]] check_open.tcl]

# hold repair names its buffers holdN; nothing else in the design is named so
set hold_name [setting HOLD_BUFFER_NAME {^hold[0-9]+$}]
set limit_pct 8.0
set causes {cross_domain macro_pins scan other}

# A routed layout is timed on its extracted wires, so that its DEF and its database give the same causes. With
# placement estimates the two differed by 33 ps of hold slack at one pin, and one buffer changed its cause.
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join [file dirname [info script]] parasitics.tcl]

set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $inst]}]
  if {[regexp $hold_name [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {$cell_area <= 0} {
  error "no standard cells in $check_layout"
}

proc is_hold_buffer {inst} {
  return [regexp $::hold_name [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the pins that a hold buffer serves: its loads, through further hold buffers and up to three levels of logic
proc served_pins {inst} {
  set found {}
  set pending [list [list $inst 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] cell depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    set output [output_iterm $cell]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [list macro "[$load getName]/$pin"]
      } elseif {[is_hold_buffer $load]} {
        lappend pending [list $load $depth]
      } elseif {[$master isSequential] || [string match "DLL*" [$master getName]]} {
        lappend found [list register "[$load getName]/$pin"]
      } elseif {$depth < 3} {
        lappend pending [list $load [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# a data pin is crossed when its worst hold path starts on another clock
proc crossed {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return 0
  }
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return 0
  }
  set from [get_property $worst startpoint_clock]
  set to [get_property $worst endpoint_clock]
  return [expr {$from ne "" && $to ne "" && [get_name $from] ne [get_name $to]}]
}

foreach cause $causes {
  dict set area_of $cause 0.0
  dict set count_of $cause 0
}
foreach inst $hold_buffers {
  set served [served_pins $inst]
  set cause other
  if {[llength $served] == 0} {
    puts "hold buffer [$inst getName] serves no endpoint"
  }
  foreach item $served {
    lassign $item kind name
    set pin [lindex [split $name /] end]
    if {$kind eq "macro"} {
      set cause macro_pins
      break
    }
    if {($kind eq "register" && ($pin eq "SI" || ([string match "scan_lockup*" $name] && $pin eq "D"))) ||
        ($kind eq "port" && [string match "scan_out*" $name])} {
      set cause scan
    } elseif {$kind eq "register" && $cause eq "other" && [crossed $name]} {
      set cause cross_domain
    }
  }
  dict set area_of $cause [expr {[dict get $area_of $cause] + [area_um2 $inst]}]
  dict incr count_of $cause
}

set hold_area 0.0
foreach cause $causes {
  set hold_area [expr {$hold_area + [dict get $area_of $cause]}]
  puts [format "%-13s %6d buffers %10.2f um2" $cause [dict get $count_of $cause] [dict get $area_of $cause]]
}
puts [format "standard cells %.2f um2, hold buffers named as %s in %s" $cell_area $hold_name $check_layout]
set share [expr {100.0 * $hold_area / $cell_area}]
# the hold report prints these figures as they stand
puts "parasitics: $parasitics_source"
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
foreach cause $causes {
  puts [format "FIGURE hold_buffer_area_pct_%s %.2f" $cause [expr {100.0 * [dict get $area_of $cause] / $cell_area}]]
}
puts "FIGURE hold_buffer_count [llength $hold_buffers]"
if {$share > $limit_pct} {
  set parts {}
  foreach cause $causes {
    lappend parts [format "%s %.2f%%" [string map {_ " "} $cause] [expr {100.0 * [dict get $area_of $cause] / $cell_area}]]
  }
  puts [format "MISS hold_buffers %.2f%% of standard-cell area against 8%% (%s)" $share [join $parts ", "]]
  puts "hold buffers: FAIL"
  exit 1
}
puts "hold buffers: PASS"
