# Trim of each clock's root delay on the routed, extracted layout, for a level whose neighbour balances its clocks
# to a reference's mean arrivals at the registers. The level file names the reference (clock_trim_reference), the
# clocks, the sizes that a root cell may take (clock_trim_sizes), the largest difference aimed at (clock_trim_goal)
# and, for each clock and corner, how much later sign-off's extraction reads the mean than the router's own
# (clock_trim_offsets). The tree stage aims the means from placement estimates; this stage sets them on real wires.
#
# Each root cell (a buffer or delay cell from the clock port to the first branch of the tree) is tried at each size,
# and the one size change that brings the largest difference over the corners nearest zero is kept, while that
# difference shrinks by at least clock_trim_step. The router then redoes the nets of the changed cells.

# {mode clock} -> {corner mean ...} and the limit, from the reference file
proc trim_reference {file} {
  set reference [dict create]
  set corners {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    if {[lindex $words 0] eq "corners"} {
      set corners [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "reference"} {
      continue
    } elseif {[llength $words] == [llength $corners] + 3} {
      lassign $words mode clock
      set means [dict create]
      foreach corner $corners value [lrange $words 2 end-1] {
        dict set means $corner $value
      }
      dict set reference $clock [list $mode $means [lindex $words end]]
    } else {
      close $handle
      error "clock trim: cannot read the line '$line' of $file"
    }
  }
  close $handle
  return $reference
}

# the buffers and delay cells from the clock port to the first net with more than one load
proc trim_root_cells {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend cells [$inst getName]
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || $output eq ""} {
      break
    }
    set net [$output getNet]
  }
  return $cells
}

# each corner's difference from the reference, as sign-off would read it
proc trim_differences {clock entry} {
  lassign $entry mode means
  set differences [dict create]
  dict for {corner reference} $means {
    set scene ${mode}_$corner
    if {$scene ni [scenes]} {
      error "clock trim: no scene $scene for $clock"
    }
    set_mode [expr {$::mode_per_corner ? $scene : $mode}]
    set offset [dict get $::clock_trim_offsets $clock $corner]
    dict set differences $corner [expr {[mean_clock_arrival $clock $scene] + $offset - $reference}]
  }
  return $differences
}

proc trim_worst {differences} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $differences] {expr {abs($value)}}]]
}

proc trim_format {differences} {
  return [join [lmap {corner value} $differences {format "%s %+.1f" $corner $value}] ", "]
}

# the clocks whose largest difference is over the goal
proc trim_needed {reference} {
  set needed {}
  dict for {clock entry} $reference {
    if {![dict exists $::clock_trim_offsets $clock]} {
      continue
    }
    set differences [trim_differences $clock $entry]
    dict set ::trim_read $clock $differences
    puts [format "clock trim: %s %s" $clock [trim_format $differences]]
    if {[trim_worst $differences] > $::clock_trim_goal} {
      lappend needed $clock
    }
  }
  return $needed
}

# A size change at the root moves every register of the clock by nearly the same time, so a trial is judged on a
# sample of the clock's registers (every n-th, about clock_trim_sample of them), added to the difference that the
# whole mean gave before; the whole mean is read again after the last change.
proc trim_sample {clock mode corner} {
  set scene ${mode}_$corner
  set_mode [expr {$::mode_per_corner ? $scene : $mode}]
  set pins [lsort [lmap pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    get_full_name $pin
  }]]
  set every [expr {max(1, [llength $pins] / $::clock_trim_sample)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $every} {
    lappend sample [lindex $pins $i]
  }
  return $sample
}

# {corner time}: the sample's mean arrival, midway between early and late, at each corner of the reference
proc trim_sample_arrival {clock mode corners sample} {
  set times [dict create]
  foreach corner $corners {
    set scene ${mode}_$corner
    set_mode [expr {$::mode_per_corner ? $scene : $mode}]
    set sum 0.0
    foreach name $sample {
      # the pin's properties take every scene together, so the scene's own arrival is read from its report
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $name]]
      set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
      if {![regexp $pattern $text -> early late] || ![string is double -strict $early]
          || ![string is double -strict $late]} {
        error "clock trim: no rising arrival of $clock at $name in $scene: $text"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    dict set times $corner [expr {$sum / [llength $sample]}]
  }
  return $times
}

# the masters that a root cell may take: the sizes, or, on wires that stay as routed, its twins of other threshold
# voltages, which have the same outline and pins
proc trim_choices {name kind} {
  set original [get_property [get_cells $name] ref_name]
  if {$kind eq "sizes"} {
    return $::clock_trim_sizes
  }
  set choices {}
  if {[regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $original -> stem flavour]} {
    foreach other $::clock_trim_flavours {
      if {$other ne $flavour && [get_lib_cells -quiet */$stem$other] ne ""} {
        lappend choices $stem$other
      }
    }
  }
  return $choices
}

# changes on the root cells of each clock named, of the kind given (sizes or flavours); returns the cells changed
proc trim_clocks {reference clocks {kind sizes}} {
  set changed {}
  foreach clock $clocks {
    set entry [dict get $reference $clock]
    lassign $entry mode means
    set corners [dict keys $means]
    set cells [trim_root_cells $clock]
    set sample [trim_sample $clock $mode [lindex $corners 0]]
    if {[llength $sample] == 0} {
      error "clock trim: no register of $clock in ${mode}_[lindex $corners 0]"
    }
    set kept 0
    # as trim_needed read them, on the same parasitics
    set differences [dict get $::trim_read $clock]
    set worst [trim_worst $differences]
    puts [format "clock trim: %s root cells %s, %d registers sampled, worst %.1f ps" $clock [join $cells " "] \
      [llength $sample] $worst]
    for {set step 0} {$step < $::clock_trim_changes && $worst > $::clock_trim_goal} {incr step} {
      set before [trim_sample_arrival $clock $mode $corners $sample]
      set best [list $worst "" "" {}]
      foreach name $cells {
        set original [get_property [get_cells $name] ref_name]
        foreach master [trim_choices $name $kind] {
          if {$master eq $original} {
            continue
          }
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
          set after [trim_sample_arrival $clock $mode $corners $sample]
          set trial [dict map {corner value} $differences {
            expr {$value + [dict get $after $corner] - [dict get $before $corner]}
          }]
          if {[trim_worst $trial] < [lindex $best 0]} {
            set best [list [trim_worst $trial] $name $master $trial]
          }
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      }
      lassign $best trial name master estimate
      if {$name eq "" || $worst - $trial < $::clock_trim_step} {
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      lappend changed $name
      incr kept
      set differences $estimate
      set worst $trial
      puts [format "clock trim: %s %s as %s, by the sample %s" $clock $name $master [trim_format $differences]]
    }
    if {$kept > 0} {
      set differences [trim_differences $clock $entry]
      set worst [trim_worst $differences]
      puts [format "clock trim: %s now %s" $clock [trim_format $differences]]
    }
    if {$worst > $::clock_trim_goal} {
      puts [format "clock trim: %s stays %.1f ps from its reference, over the goal of %.1f ps" $clock $worst \
        $::clock_trim_goal]
    }
  }
  set_mode [lindex [dict keys $::constraint_modes] 0]
  return [lsort -unique $changed]
}
