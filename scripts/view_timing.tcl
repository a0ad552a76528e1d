source [file join [file dirname [info script]] check_open.tcl]

set table_file $::env(VIEW_TABLE)
set work_dir [file dirname $table_file]
file mkdir $work_dir
set view_mode [setting VIEW_MODE func]
if {$view_mode ni $timing_modes} {
  error "view timing: no mode $view_mode, only $timing_modes"
}

# The mode's constraints as a model holds them: no driving cell, no port budget and no clock uncertainty. A model
# keeps the reset pins as plain setup checks on their clocks, so their max-delay bound stays out too.
set flat_sdc [file join $work_dir flat_${view_mode}_$check_corner.sdc]
# a speed grade's constraints source the mode's own file, which is filtered in its place
proc copy_as_model {path target} {
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      copy_as_model $included $target
      continue
    }
    puts $target $line
  }
  close $source
}
set target [open $flat_sdc w]
copy_as_model [expr {$view_mode eq "func" ? $sdc_file : $shift_sdc_file}] $target
close $target
set ::clock_tree_built 1
read_sdc $flat_sdc

# the flow's extraction of the routed block
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $work_dir flat_${view_mode}_$check_corner.spef]
write_spef $spef
read_spef $spef

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

set table [open $table_file w]
puts $table "# flat timing of $check_layout in $view_mode mode at $check_corner, in ps and fF"
puts $table "# parasitics extracted with [file tail $extraction_rules]"

# Checks keep the block's on-chip variation, because the top cannot derate a check inside an instance. Data arrive
# at the port with the clock edge at its pin, so a setup figure is the period less the slack.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      set slack [worst_slack -${edge}_from $port -to $clock -path_delay max]
      if {$slack ne ""} {
        puts $table [format "check setup %s %s %s %.3f" [get_full_name $port] $name $edge [expr {$period - $slack}]]
      }
      set slack [worst_slack -${edge}_from $port -to $clock -path_delay min]
      if {$slack ne ""} {
        puts $table [format "check hold %s %s %s %.3f" [get_full_name $port] $name $edge [expr {-$slack}]]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# delays without on-chip variation, which the top applies to the instance's arcs itself
unset_timing_derate

# clock tree: earliest and latest arrival at any register clock pin; the clocks have the default waveform, so the
# falling edge leaves the port at half the period
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "view timing: $name reaches no register"
  }
  foreach edge {rise fall} {
    set early ""
    set late ""
    foreach pin $pins {
      set arrival_min [get_property $pin arrival_min_$edge]
      set arrival_max [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival_min] || ![string is double -strict $arrival_max]} {
        error "view timing: no $edge arrival of $name at [get_full_name $pin]"
      }
      if {$edge eq "fall"} {
        set arrival_min [expr {$arrival_min - $half}]
        set arrival_max [expr {$arrival_max - $half}]
      }
      if {$early eq "" || $arrival_min < $early} {
        set early $arrival_min
      }
      if {$late eq "" || $arrival_max > $late} {
        set late $arrival_max
      }
    }
    puts $table [format "tree min %s %s %.3f" $name $edge $early]
    puts $table [format "tree max %s %s %.3f" $name $edge $late]
  }
}

# clock to output at the budgets' two loads; a load set after the parasitics is timed only once they are read again
foreach load {4 10} {
  set_load $load $outputs
  read_spef $spef
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach edge {rise fall} {
        set slack [worst_slack -from $clock -${edge}_to $port -path_delay max]
        if {$slack ne ""} {
          set delay [expr {$period - $slack}]
          puts $table [format "delay max %s %s %s %s %.3f" [get_full_name $port] $name $edge $load $delay]
        }
        set slack [worst_slack -from $clock -${edge}_to $port -path_delay min]
        if {$slack ne ""} {
          puts $table [format "delay min %s %s %s %s %.3f" [get_full_name $port] $name $edge $load $slack]
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
}
close $table
puts "view timing: $table_file"
