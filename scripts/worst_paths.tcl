source [file join [file dirname [info script]] check_open.tcl]

# the five worst setup and hold paths of one mode at one corner, each with the unit of its endpoint
set path_mode $::env(PATH_MODE)
set mode_sdc $::env(PATH_SDC)
set spef $::env(PATH_SPEF)
set path_count [setting PATH_COUNT 5]

if {![file exists $spef]} {
  error "no parasitics $spef for $check_corner"
}
if {[file mtime $spef] < [file mtime $check_layout]} {
  error "parasitics $spef are older than the layout $check_layout"
}

# the parasitics are read again once the SDC has placed its port budgets, as in the hold report
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $spef

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    return port
  }
  # the derivative's engine stands one level down, under its wrapper
  set parts [split $name ./]
  if {[lindex $parts 0] eq "u_engine" && [llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return [lindex $parts 0]
}

foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $check paths in $path_mode at $check_corner"
  }
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "worst path: %s %s %s %.1f ps %s -> %s (unit %s)" $path_mode $check_corner $check \
      [get_property $path slack] [get_full_name $start] [get_full_name $end] [unit_of $end]]
  }
}

# clock gating checks, at the enable pin of every clock gate
set enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] == 0} {
  error "no clock gates in $path_mode at $check_corner"
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set path [lindex [find_timing_paths -to $enables -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $check path to a clock gate enable in $path_mode at $check_corner"
  }
  set end [get_property $path endpoint]
  puts [format "gating check: %s %s %s %.1f ps at %s, %d gates" $path_mode $check_corner $check \
    [get_property $path slack] [get_full_name $end] [llength $enables]]
}
